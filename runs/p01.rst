p01: checks on the first placement
===================================

The first run through placement used a netlist synthesised from the RTL as it then stood
(66,360 cells, 10,963 flops) and the flow SDC of that time. Floorplan, scan swap, power grid,
pins, global placement, scan stitching, repair and detailed placement all completed.

The placement checks then stopped the run, as they should: ``check_setup`` listed the two reset
ports without an input delay and, behind them, the two reset synchroniser first stages as
unconstrained endpoints.

::

  Warning: There are 2 input ports missing set_input_delay.
    core_rst_n
    reg_rst_n
  Warning: There are 2 unconstrained endpoints.
    u_core_rst_sync.first$_DFF_P_/D
    u_reg_rst_sync.first$_DFF_P_/D

The ``set_max_delay -from`` on each reset port bounds nothing while the port has no arrival. The
constraints now give both ports an input delay on their own clock, and p04 passes the check.

The same run showed that the scan stitch took every flop fed straight from the other clock
domain as a synchroniser first stage, the 32 ``reg_rdata`` flops of the qualified read data
among them. A first stage is now a flop whose D comes from the other domain and whose output
feeds one flop of its own domain alone, which leaves the three ``rpl_sync`` first stages.

Not measured: timing, congestion and drop, since the run stopped before its reports.
