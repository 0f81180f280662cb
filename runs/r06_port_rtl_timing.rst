..
   ===========================================================================
   r06_port_rtl_timing.rst : port RTL changes for placed timing
   ===========================================================================

==========================================
Run r06: Port RTL Changes for Timing
==========================================

The port missed placed timing by 89.1 ps after the floorplan changes of the
switch. Its RTL was changed path by path, each change judged by a placement
of the port alone (``make place-router_port``, 3 threads) on the trial
outline of 101.898 x 55.62 um. Figures are from the placed database at SS in
``func``, timed with ``constraints/router_port.sdc``.

===========  ========  =========  ==============================================
Placement    WNS (ps)  TNS (ns)   Worst path
===========  ========  =========  ==============================================
before       -89.12    -0.281     ``ctl_live_mask[4]`` to ``sw_route_port[1]``
1            -0.85     -0.001     CRC check into the poisoned-tail write data
2            -0.19     -0.0002    ``ctl_table_valid[0]`` to ``sw_route_port``
3            +1.55     0.00       buffer macro to ``sw_flit`` (no logic)
===========  ========  =========  ==============================================

The changes were:

* ``ctl_live_mask`` and ``ctl_table_valid`` are registered inside the port
  before route select. The four mesh ports see a change one cycle later. A
  head routed to an output in the cycle that it goes DOWN is still discarded
  and counted at the switch's queue head, and a valid bit is set many cycles
  before the first head of its epoch can arrive.
* The CRC is generated on the ungated word, with a small second generator for
  the idle word, and the valid bit picks one just ahead of the TX register.
* The received CRC is fed through the check generator after the word and the
  result is tested for zero, which removes the 16-bit compare.
* Write address and poisoned-tail address are both formed from registers, and
  the write valid picks one at the end. Each VC picks its head entry of the
  control array from its own read pointer before the grant arrives.
* The owed-credit and fill counts are formed from registered occupancy, with
  the write and read terms applied last.

The old and the new port were run side by side on random traffic for 30,000
cycles, the old one with the two control inputs delayed by one cycle, at
``NUM_VCS`` 2 and 3, and every output agreed. The tile testbench passed all
twelve runs with a head latency of 7 cycles. Synthesis gave 9,051 cells
against 8,990 before.

The two tightest paths left have no logic that the RTL can remove: the
buffer macro to ``sw_flit`` (+1.6 ps) and the table macro through route
select to ``sw_route_port`` (+4.4 ps). Both are set by the macros' access
time and the port budgets of the specification, section 8.
