Top clock tree
==============

With propagated clocks, the first clock tree of ``stronsay_l2`` read a setup WNS of -454 ps and a TNS of -1.6 us. Every
failing path started at ``core_rst_n`` or ``fabric_rst_n``. The reset bounds (``set_max_delay -ignore_clock_latency``)
ignore clock latency, but the resets' input delays had been taken from the tree's mean arrival, so each reset path
started about 555 ps late. The fabric-clock scan chain's ports (``scan_in[47]``, ``scan_out[47]``) had the same fault on
the core clock's mean and read -318 ps. The resets' input delays now count from their clock's edge at the pin, and the
fabric chain's ports are timed on ``fabric_clk``. The worst reset path then has +85 ps.

The tree is built from the mid-north pin, with its trunk down the spine (x about 124 to 140 um) and taps at each bank
row, and balanced to the partitions' insertion delay from their timing views. Once the tree was balanced, the
hub-to-bank paths read -72 ps before repair. The +60 ps they showed at placement came from ideal clocks, which credited
the partition's own 185 ps of insertion as useful skew. Bank-to-hub has only +52 ps, so delaying the banks' clocks
cannot mend both sides, and repair closed the paths instead.

.. list-table::
   :header-rows: 1

   * - Figure, run top-cts-1
     - SS
     - FF
   * - Setup WNS, TNS
     - +0.8 ps, 0
     - +198.8 ps, 0
   * - Hold WNS, TNS
     - +19.4 ps, 0
     - +5.6 ps, 0
   * - ``core_clk`` register latency (span)
     - 507.9 to 530.2 ps (22 ps)
     - 314 to 333 ps
   * - Port registers, farthest from the mean
     - -13.6 ps (limit 30)
     - +8.5 ps
   * - ``fabric_clk`` latency (span)
     - 206.9 ps mean (5 ps)
     - 123.7 ps mean

The project's clock check on the same database reads an insertion delay of 474.0 to 563.3 ps and a skew of 22.7 ps on
``core_clk``, with the partitions' clock pins at 304.9 to 356.5 ps. Repair added 18,813 hold buffers for 5,853
endpoints, many on scan inputs, with ``scan_en`` left free during layout. Together with 2,107 clock buffers that brings
the top to 144,462 cells. Global and detailed routing have not been run.
