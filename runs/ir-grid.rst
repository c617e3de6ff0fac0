Static IR drop at the parent buffers (ir-grid)
==============================================

The second whole sign-off run (signoff-2) failed static IR drop on both rails at the parent
buffers::

    fail drop/VDD: 5.2897 % (at most 2), 37 mV at u_parent_tx.u_buffer.u_ram (6.34, 39.84)
    fail drop/VSS: 3.3836 % (at most 2), 23.7 mV at u_parent_tx.u_buffer.u_ram (6.34, 39.84)

Sign-off feeds each rail over every M9 strap along its whole length, so the M9 straps carry
almost no drop. The table below gives the worst drop of each region from sign-off's voltage
files (``python3 scripts/ir_regions.py OUT/ir``). Only the two parent buffers were over the
limit, and the banks came next at 1.4%.

Cause
-----

Each parent buffer (``fakeregfile_64x64``, 8.36 x 28 um) has 18 M4 stripes of each net. With M9
straps every 6.48 um, one strap of each net crossed a buffer, and the grid reached each stripe by
one V4 to V8 stack with a single cut on every via layer (about 46 ohm a stack). That gave 17 VDD
stacks for 13.6 mA (9.5 mW in sign-off's power of the buffer at full rate), about 2.7 ohm and
37 mV.

We checked which part of the path carries the drop with the router's drop analysis on the
floorplan, with only the macros' currents, setting one layer's resistance to nearly zero at a
time. The single V5 cut of each stack was half of the drop, the M4 stripes inside the buffer a
quarter, and V4 and V6 to V8 the rest. M9 changed nothing.

===================== ==============
Resistance removed    VDD drop
===================== ==============
none                  4.88%
V4                    4.67%
V5                    2.34%
M4                    3.56%
V6 to V8              4.49%
M9                    4.88%
===================== ==============

(This analysis reads about twice sign-off's figure, so only the ratios count.)

Fix
---

* The parent buffers get a macro grid of their own, in which the stacks take as many cuts on
  V4 and V6 to V8 as a strap's width holds (cut pitch 0.114 um). The grid generator still gives
  V5 one cut, because the M5 landing of a stack is a single track wide.
* The M9 straps are half as wide and twice as many: 0.8 um every 3.24 um for each net, in place
  of 1.6 um every 6.48 um. Every parent buffer and bank now lies under two or three straps of
  each net, which doubles the stacks and so the V5 cuts, and halves the length of M4 stripe
  between two stacks. The straps' share of M9 stays at 49%.

M8 straps were not needed. The first grid with M8 straps stopped the grid generator (run
record place-grid-m8).

Result
------

Sign-off run eco-a, on the layout with this grid and stacks with all the cuts a strap holds (the
hold ECO and the timed ``hresetn`` release included), passed ``ir`` at 1.43% on VDD and 0.95% on
VSS. With the four-cut stacks below, the release run passed at 1.63% and 1.06%.

====================== ================ ================ ================
Region                 VDD / VSS before eco-a            release run
====================== ================ ================ ================
parent buffers         5.29% / 3.38%    1.43% / 0.95%    1.63% / 1.06%
table banks            1.39% / 1.41%    0.59% / 0.63%    0.59% / 0.63%
lane 3 slice, north    0.76% / 1.21%    0.70% / 0.34%    1.11% / 0.58%
lane 0 slice, north    0.85% / 1.09%    0.51% / 0.39%    0.38% / 0.45%
west column cells      0.66% / 0.58%    0.36% / 0.32%    0.64% / 0.46%
bank row (any slice)   0.22% / 0.21%    0.08% / 0.09%    0.11% / 0.13%
====================== ================ ================ ================

Width of the stack landings
---------------------------

Run eco-a's DRC then found three markers of the deck's rule on the width of M7 across its
direction::

    fail rule/M7.W.2: 3 of 'Max. horizontal width of M7 : 640nm' at (9.64, 78.67) in msr, ...

With cuts across the strap's whole width, each stack into a parent buffer had M7 and M5
landings 0.72 um wide, over the 0.64 um of M7.W.2 and the 0.48 um of M5.W.2. The deck ran on 71
of 352 windows, so more of them were there. The stacks now take at most four cuts a layer, and
their widest M5 and M7 shapes are 0.37 um. The router's drop analysis rose from 2.96% to 3.43%
with this (the ratio is what counts, see above), so about 1.7% is expected at sign-off.

Cost
----

The stacks' metal on the signal layers, as a share of the core area, from the floorplan
databases:

===== ======== ========
Layer Before   After
===== ======== ========
M3    0.08%    0.16%
M4    0.19%    0.41%
M5    0.18%    0.40%
M6    0.36%    0.75%
M7    0.25%    0.54%
===== ======== ========

Global routing ended with 33 tracks over the derated capacity on 33 gcell edges, all with free
tracks (41 on 39 edges before), and detailed routing closed with no violations. Setup slack at
global route fell from +33.4 ps to +16.0 ps. That run also timed the ``hresetn`` release for
the first time, so not all of the change is the grid's.

Unchecked
---------

The macro currents are the specification's estimates (3 mW a bank, 4 mW a parent buffer,
scaled by sign-off to full rate), so the drop at the SRAMs is an estimate too. The figures leave
out the chip grid's own drop above M9, which the integration notes cover.
