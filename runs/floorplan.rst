================
Floorplan runs
================

Pad ring, macros and grid on the full RTL
=========================================

``make floorplan`` runs three openroad stages: floorplan (pad ring, macros, rows, tie cells), scan (flop
replacement) and grid. On 8 threads they took about 100 s, 7 s and 5 s.

Macro names
-----------

The first run stopped at macro placement::

   Error: floorplan.tcl, 109 no RM_IHPSG13_1P_512x64_c2_bm_bist instance named u_core.u_packer.u_trace_bank3.u_macro

The RTL names the trace banks ``u_core.u_packer.g_bank[0..3].u_ram.u_macro``. The floorplan now finds
every macro by its master, tells the groups apart by the unit in its name (``u_dict``, ``u_packer``,
``u_sigbank``) and numbers ways and banks by the last number in the name. It stops if a macro has no role
or two share one.

Grid check before placement
---------------------------

``check_power_grid`` after ``pdngen`` failed with PSM-0069 and about a thousand PSM-0038 and PSM-0039
lines. The unconnected cells were tie cells that ``repair_tie_fanout`` had put beside the SRAM pins,
inside the macro keep-outs where no rows are left. Placement moves them onto rows, so the grid check now
runs after detailed placement, where it passes for VDD and VSS.

Supply pad fillers
------------------

The floorplan check failed on the first stand-in placement::

   FAIL filler/u_pad_vdd_5 fillers of 1.0 and 2.0 um beside it

``place_io_fill`` had filled a gap beside a supply pad with 1 um cells. The floorplan now places a 2 um
sg13g2_Filler400 on both sides of every supply pad before it fills the remaining gaps.

Bond pads on fillers
--------------------

The database held 124 bond pads for 82 pads. ``place_bondpad`` matched the new fillers, which were named
``u_pad_filler_*``. They are now ``u_io_filler_*``, and the floorplan check counts bond pads against pads.

Core size
---------

With the plan's core of 2,100 x 2,011 um the first full placement gave::

   FAIL utilization 58.60% (cells 1168084 um2, macros 1353113 um2, core 4302396 um2, target 52.0%)

We kept the width, which the north pads set, and raised the core to 611 rows (2,309.58 um). The die grew
from 2,860 x 2,805 um to 2,860 x 3,066 um.

========================== ============= =============
Figure                     Before        After
========================== ============= =============
Core (um)                  2,100 x 2,011 2,100 x 2,310
Die (um)                   2,860 x 2,805 2,860 x 3,066
Utilization                58.60%        52.09%
========================== ============= =============
