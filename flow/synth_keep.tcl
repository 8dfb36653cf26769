# Register merging

# Mark every flip-flop keep, so that Yosys does not merge registers that hold equal values (write_select with
# held_select, axi_bready with u_regs.core_ready). The rtl check pairs registers by name, and a merged-away
# register leaves all that it feeds unproved. Kept flops that feed nothing are removed by eliminate_dead_logic at
# floorplan.
setattr -set keep 1 {t:$dff} {t:$aldff}
