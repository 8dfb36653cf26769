Run 17: the ABC area script, rejected
=====================================

The flow maps with ABC's speed script (``ABC_AREA = 0``), which maps with
``&nf`` after several rounds of ``&syn2`` and ``&if``. Run 17 tried the
area script (``ABC_AREA = 1``), whose ``map`` step maps for delay against
the clock period, on the same RTL and flow as run 16
(``make place FLOW_VARIANT=abca ABC_AREA=1 NUM_CORES=4``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 16, speed script
     - run 17, area script
   * - synthesized cells
     - 127,419
     - 133,748
   * - placed cells without fill, tap and decap
     - 134,120
     - 143,063
   * - setup before repair, SS
     - -350.6 ps
     - -500.7 ps
   * - setup after repair, SS
     - -210.4 ps, TNS -145.7 ns, 1,809 endpoints
     - -205.9 ps, TNS -182.4 ns, 2,036 endpoints
   * - SLVT share
     - 6.8%
     - 6.2%

The area script gains 4.5 ps on the worst path, which is within the noise
between placements (run 16), and loses 36.7 ns of TNS for 9,000 more cells.
It also moves new paths to the top, from the resync unit into the parser
(-165.9 ps, against -30.8 ps in run 16). The flow keeps the speed script.
