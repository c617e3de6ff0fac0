Power grid without M8 straps (place-grid-m8)
============================================

The plan puts power on M8 and M9 only, with the cells' M1/M2 rails reaching the mesh through
via stacks. The first grid had horizontal M8 straps (1.6 um, every 10.8 um) under vertical M9
straps (1.6 um, every 6.48 um), with stacks from M2 to M9 and vias between M8 and M9. On the
floorplan of the depth 11 netlist the grid generator stopped, in the router's run and again in
OpenROAD on the same floorplan as DEF::

    [WARNING PDN-0178] Remaining channel (11.6100, 28.8810) - (31.1040, 33.4890) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

M8 runs in the same direction as the rails. A 1.6 um M8 strap lies over six rails, and a stack
from a rail of the other net cannot pass through it, so those rails had no way up along their
whole length. Narrow M8 straps between rails would carry almost no current.

Fix
---

The grid is M9 straps alone, VDD and VSS every 6.48 um. That pitch puts a strap of each net across
every bank, which is 8.36 um wide, so the banks' M4 stripes reach M9 through V4 to V8 stacks
(55 VDD and 110 VSS cuts over u_lane[1].u_bank[2]). The supply pins are the M9 straps.

We also limited every stack to one column of cuts. The metal of the stacks then covers much less
of the signal layers:

===== ================================ ====================
Layer Stacks as wide as the straps     One column (kept)
===== ================================ ====================
M3    4.3%                             0.1%
M5    7.7%                             0.2%
M6    6.8%                             0.4%
M7    6.6%                             0.3%
===== ================================ ====================

Shares are of the core area, VDD and VSS together.

Unchecked
---------

No static drop has been computed: the platform gives M9 no resistance until the final stage sets
it. The vias of the grid have not been through the router's DRC, which runs after routing.
