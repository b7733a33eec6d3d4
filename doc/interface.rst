==================
Chip interface
==================

This note is what an integrator sees at the ports and registers of ``trc_chip``. It is the functional part
of the specification, kept in one place and read from there, so that the two cannot drift apart. Where
requests meet on one register or resource, the outcome is given in the sections below: commands in one CTRL
write act in the order CLEAR, STOP, ARM; an arm during flush or drain waits; responses join the readout stream
only between frames and in request order; packets apply in arrival order, one register per core cycle, and a
discarded packet is counted in the same order.

.. include:: ../spec/trc_chip.rst
   :start-after: :depth: 1
   :end-before: Internal structure
