=============
Release notes
=============

Release 1.0
===========

Release 1.0 is the first hand-off of Suni-TRC, the trace capture die for emulator boards in IHP SG13G2,
implemented flat as ``trc_chip`` with its pad ring. It takes one 32-bit probe vector per probe_clk cycle,
compresses the stream against a 2,048-entry dictionary into a 2,048-word trace ring, keeps MISR
signatures per window, and drains trace, dictionary and signatures on a 16-bit valid/ready port in rd_clk.
The die is 2,860 x 3,402 um with 82 pads in 104 slots.

.. FIGURE: commit of the release and the sha256 of build/flow/final.odb (build/handoff/README)
.. FIGURE: sign-off verdict of the release run (build/handoff/reports/index.txt)

Contents
--------

- RTL frozen at commit ``d296596``, with N_TRIG = 4 trigger comparators.
- Constraints for the modes ``func`` and ``shift`` in ``constraints/trc_chip.sdc``.
- The physical flow from synthesis to the post-route repair stage, and the GDS with seal ring and fill.
- The sign-off configuration ``signoff/trc_chip.toml`` and the pending list ``signoff/pending``.
- The specification, the interface note, the design review and this release's hand-off note
  (:doc:`handoff`).

.. FIGURE: logic cells, placed cell area and utilization of the final database

Hand-off views
--------------

``make handoff`` and ``make handoff-excerpts`` write the views into ``build/handoff``, with a checksum list
of every file. :doc:`handoff` describes each one and how it is made.

- ``trc_chip.gds``, ``trc_chip.lef``, ``trc_chip.v`` and ``trc_chip_pads.csv``
- ``trc_chip_func.sdc`` and ``trc_chip_shift.sdc``
- ``trc_chip_slow.lib`` and ``trc_chip_fast.lib``, mode ``func``
- ``trc_chip_slow.spef`` and ``trc_chip_fast.spef``
- ``reports/``, excerpts of the sign-off run

.. FIGURE: name of the sign-off run folder that reports/ was written from

Results
-------

.. FIGURE: worst setup and hold slack in both modes at the slow and fast corners (reports/timing_summary.txt)
.. FIGURE: planned against achieved offsets at both corners (make check-targets)
.. FIGURE: core_clk insertion and the skew of each clock (make check-targets)
.. FIGURE: power on the sustained workload and the worst static drop on VDD and VSS (reports/power.txt, reports/ir_drop.txt)
.. FIGURE: DRC and LVS results (reports/drc.txt, reports/lvs.txt)

What is open
------------

Everything that did not pass in the release run stands in ``signoff/pending`` with its figure and reason,
and the hand-off note lists the known weaknesses. Capture cycles in test mode have no constraints, and the
timing models cover mode ``func`` only.

.. FIGURE: pending rows of the release run, one line each with its figure
