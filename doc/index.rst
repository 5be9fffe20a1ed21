============================
Snoop-filter agent documents
============================

The snoop-filter agent tracks which GPUs of the switch hold each line homed at
one memory port, and sends the snoops that keep their copies coherent.

* The `specification <specification.html>`_ describes the design and derives
  its sizes, pipeline, clocking and floorplan.
* The `interface <interface.html>`_ specifies the ports, words, handshakes,
  collisions, registers and resets.
* The `integration notes <integration.html>`_ list the hand-off views and what
  the chip provides at the boundary.
* The `hand-off note <handoff.html>`_ gives the macro placement of both levels
  and the measured latency and throughput.
* The `release note <release.html>`_ lists what release 1.0 contains, its main
  figures and its known limitations.
* The `design review <design_review.html>`_ keeps the review findings and their
  fixes.
* The `verification plan <verification.html>`_ lists the testbench runs and
  their checks.
