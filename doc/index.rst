Bandama-ARB documents
=====================

Bandama-ARB is the transmit arbiter and 256-byte flit packer of one four-port
CXL switch tile, built in ASAP7 at 1.0625 GHz, with a speed grade at
1.125 GHz. These documents describe it.

- The `specification <specification.rst>`_ gives the design, its units,
  floorplan, clocking, resets, power and test.
- The `interface specification <interface.rst>`_ gives the ports, formats,
  pack rules, registers, resets and cycle timing. It is the contract for the
  RTL, the model and the testbench.
- The `budget document <budgets.rst>`_ gives the timing budgets at the tile's
  ports and the partition's port budgets.
- The floorplans of the `partition <floorplan_port.rst>`_ and of the
  `tile <floorplan_tile.rst>`_ give the sizes, placement, pins and power grid
  of each level.
- The `verification plan <verification.rst>`_ describes the testbench, its
  runs and their figures.
- The `model-checking document <models.rst>`_ describes the Murphi models of
  the credit and packing protocol.
- The `design review <design_review.rst>`_ lists the review findings, their
  fixes and the runs that cover them.
- The `integration notes <integration.rst>`_ list the hand-off views and what
  the chip team, the crossbar and the PHY team must provide.
- The `release history <releases.rst>`_ gives each release, its commit, its
  release run and what it left open.
