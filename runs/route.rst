================
Detailed routes
================

``make route`` reads the globally routed database, places plain fill, routes with TritonRoute on
Metal2 to Metal5 (Metal1 for pin access only), saves ``build/flow/routed.odb``, repairs antennas and
writes ``build/flow/final.odb``, its DEF, the netlist and ``doc/images/routed.png``.

route-1
=======

The router converged in five iterations and 31 minutes on 8 threads, from the groute-4 guides::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 15441 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 5718 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 4609 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 60 violations.
       Completing 100% with 0 violations.

The signal wire is 4.59 m long with 478,533 vias: 1.47 m on Metal2, 1.92 m on Metal3, 0.75 m on Metal4
and 0.46 m on Metal5, none on Metal1 or the top metals.

``check_antennas`` then found 45 nets (50 pins) over the ratio on the routed wires, although the global
route stage had left none. The repair inserted its diodes, and the following legalization stopped with
DPL-0036, because the fill placed before routing leaves no free site. The stage had not saved the routed
database, so the 31 minutes were lost.

route-2
=======

The stage now writes ``routed.odb`` right after routing, and takes the fill out for each antenna round
and puts it back before the router mends the changed nets. The router repeated route-1's iterations to
0 violations; the repair inserted 97 diodes and 3 jumpers.
