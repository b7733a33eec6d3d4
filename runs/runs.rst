==========
Run table
==========

One row per run that reached a stage. Slack is at the slow corner for setup and the fast corner for hold,
in ns; area is placed standard-cell area in um2 without fill; cells are placed standard cells. Commits are
those of the RTL and scripts that the run used. Records of the decisive runs are beside this table.

========== ============== ========= ========= ========= ======== ===== =========== ======== ===========
Run        Stage reached  WNS       TNS       Hold WNS  Overflow DRC   Area        Cells    Record
========== ============== ========= ========= ========= ======== ===== =========== ======== ===========
synth-1    synthesis      -         -         -         -        -     877,418     42,423   synth.rst
place-1    placement      -1.84     -3489     -         -        -     1,167,349   57,300   place.rst
place-2    placement      -0.16     -0.60     -0.40     -        -     1,173,392   57,314   place.rst
========== ============== ========= ========= ========= ======== ===== =========== ======== ===========

The synthesis row counts logic cells without ABC's buffers. Placement slack uses ideal clocks, and its hold
figure is a guide only, since the tree is not built.
