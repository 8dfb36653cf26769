# sikkim_ddp detailed routing and finishing settings

# Detailed routing
# Stop after 20 iterations, to bound the stage's time at about 170,000 cells, and take the access points that
# global routing's pin access stored instead of computing them again (19 minutes at 8 threads in run 4). Run 8's
# trial with them had 12,709 violations at 30% of the first iteration, against 13,525 in run 4 with its own.
export DETAILED_ROUTE_ARGS = -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5 -no_pin_access
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Finishing
# The register file has no layout in the kit, so its cell stays empty in the GDS, as the fakerams' do.
export GDS_ALLOW_EMPTY = fake.*
