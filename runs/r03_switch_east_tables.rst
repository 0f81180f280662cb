..
   ===========================================================================
   r03_switch_east_tables.rst : switch global route with the tables at the east end
   ===========================================================================

=========================================================
Run r03: Switch Global Route with East Table Macros
=========================================================

The switch was taken through its clock tree and into global routing on the
committed floorplan, which places the local input's four buffer macros and
then its two table macros in one row along the top edge, tables at the east
end (``make grt-router_switch``, 4 threads). The pin plan of this run has the
``local_out`` group at x = 132.8 um, east of the macro row.

The clock tree step met hold at both corners and left setup short, as the
table gives. Figures are from the flow's stage report at SS in ``func``.

==========  ========  =========  ==========  ===========  ==========  ===========
Stage       WNS (ps)  TNS (ns)   Hold (ps)   Cells        Area (um2)  Utilization
==========  ========  =========  ==========  ===========  ==========  ===========
placement   -21.5     -0.06
clock tree  -21.8     -0.15      +7.2 (FF)   40,497       5,138       54.7%
==========  ========  =========  ==========  ===========  ==========  ===========

Global routing did not converge. After 20 of its 30 extra iterations 1,403
GCell edges still overflowed, almost all horizontal and all between
x = 90 and 120 um, over the table macros and in their gaps. The run was
stopped there.

The table macros are 42 um tall against 28 um for the buffer macros, and
both block M2 to M4, so across the tables only 34 um of the core's height
is left for horizontal wiring below the row. East of them lie three pin
groups (``pe``, ``ps`` and ``local_out``), whose crossbar traffic crosses
that stretch. The next floorplan puts the tables at the west end of the row,
where two groups lie beyond it, and keeps the row's centre.

The clock tree of this run also set the scheme that the later runs keep.
The tree builder had given the 64 small clock gates of the input unit a
tree of their own with two buffer levels below each gate, which made every
gate's clock 85 to 140 ps earlier than the registers that launch its enable.
The CRC check into those enables then missed by 161 ps in the port. The
SRAM clock pins and the small gates are now joined to the register tree
after it is built, each gate upsized to ``ICGx5_ASAP7_75t_SL`` and driving
its registers directly, and each SRAM on a buffer of its own fed two levels
above its nearest register. The port's worst setup slack after the tree went
from -161 ps to -28 ps before repair.
