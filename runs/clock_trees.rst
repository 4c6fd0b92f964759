Clock trees by run
==================

The integration notes give the clock figures of one release. This record
keeps the figures of the runs before it, as the integration notes gave them
at each run. Each row comes from the project's clock tree check on the run's
final database (clk_core and clk_link behind each OCC's gate, at SS with the
flow's extraction) and from sign-off's mean register arrival, which the port
budgets count from.

.. list-table:: Insertion and skew at SS, and mean register arrival (ps)
   :header-rows: 1

   * - run
     - final database
     - clk_core insertion / skew
     - clk_link insertion / skew
     - mean arrival at SS: clk_core, clk_link, clk_cfg
     - mean arrival at TT and FF: clk_core, clk_link
   * - release-1.0
     - detailed route
     - 349.9 / 66.1
     - 227.1 / 44.3
     - 290.3, 182.4, 76.0
     - 231.5, 144.3; 201.6, 125.2 (clk_cfg 57.5 and 47.9)
   * - closure-4
     - detailed route, with hold buffers at the macros' inputs from global
       routing
     - 351.8 / 65.4
     - 228.8 / 45.5
     - 291.2, 183.1, 77.0
     - not recorded
   * - closure-5
     - ECO route; the tree stage takes a wire repair buffer out of the retry
       queue's branch
     - 354.8 / 76.8
     - 230.1 / 47.1
     - 293.6, 183.3, 76.2
     - 234.6, 145.0; 204.6, 125.9 (clk_cfg 57.5 and 47.9)
   * - closure-6
     - ECO route; trunk and branch nets on M6 and M7
     - 337.9 / 64.9
     - 215.2 / 35.0
     - 280.3, 177.2, 78.2
     - 221.9, 139.0; 192.0, 119.8
   * - closure-7 (release 1.1)
     - ECO route
     - 338.9 / 67.0
     - 215.3 / 35.0
     - 280.5, 177.4, 78.5
     - 222.0, 139.2; 192.1, 120.0

Run release-1.0's Liberty views gave these clock tree paths from the port to
the clock pins, for a rising clock, as shortest and longest. The shortest
paths of clk_core and clk_link end at the OCC's own flops ahead of the gate.

.. list-table:: Clock insertion in the Liberty views of run release-1.0 (ps, shortest / longest)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - clk_core
     - 14.8 / 323.4
     - 11.9 / 261.0
     - 10.3 / 231.8
   * - clk_link
     - 15.0 / 205.6
     - 12.0 / 169.1
     - 10.4 / 150.6
   * - clk_cfg
     - 62.7 / 74.6
     - 48.6 / 58.0
     - 41.1 / 49.3
   * - clk_scan
     - 127.6 / 138.1
     - 105.2 / 114.4
     - 93.4 / 101.8

Up to run closure-7 the clock tree check measured at SS only, so skew at TT
and FF was not measured in these runs.

Release 1.1
-----------

The clock figures of release 1.1 for each corner, from run rebuild-1.1, a
clean build of its commit that repeated run closure-7 stage by stage: the
shortest and longest insertion of its Liberty views, the clock tree check's
skew behind each OCC's gate, and sign-off's mean register arrival from its
clocks check on the same final database. clk_cfg reached its 104 registers
within 7.8 ps of each other at SS.

.. list-table:: Clocks of release 1.1 (ps)
   :header-rows: 1

   * - clock
     - corner
     - shortest insertion
     - longest insertion
     - skew behind the OCC's gate
     - mean register arrival
   * - clk_core
     - SS
     - 14.8
     - 312.9
     - 67.0
     - 280.5
   * - clk_core
     - TT
     - 11.8
     - 254.2
     - 63.7
     - 222.0
   * - clk_core
     - FF
     - 10.3
     - 225.2
     - 64.8
     - 192.1
   * - clk_link
     - SS
     - 15.2
     - 194.6
     - 35.0
     - 177.4
   * - clk_link
     - TT
     - 12.2
     - 157.9
     - 37.5
     - 139.2
   * - clk_link
     - FF
     - 10.7
     - 139.3
     - 40.2
     - 120.0
   * - clk_cfg
     - SS
     - 63.2
     - 76.7
     - no OCC
     - 78.5
   * - clk_cfg
     - TT
     - 49.0
     - 59.8
     - no OCC
     - 59.7
   * - clk_cfg
     - FF
     - 41.6
     - 51.4
     - no OCC
     - 50.2
   * - clk_scan
     - SS
     - 119.5
     - 134.3
     - no OCC
     - 159.5 (shift 376.7)
   * - clk_scan
     - TT
     - 97.1
     - 110.6
     - no OCC
     - 122.8 (shift 296.5)
   * - clk_scan
     - FF
     - 85.2
     - 97.8
     - no OCC
     - 103.9 (shift 255.5)
