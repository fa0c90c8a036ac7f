Eyedropper load unit
====================

- `Specification <plan.html>`__ gives the design of both levels, its
  pipeline, throughput, clocks, resets, test and floorplan.
- `Interface <interface.html>`__ gives every port and register of both
  levels and the transfers on them.
- `Floorplan of the bank partition <bank_floorplan.html>`__ gives the
  partition's size, macros, pins and power grid.
- `Protocol models <models.html>`__ describes the models of the unit's
  protocols and what they leave out.
- `Design review <design_review.html>`__ lists the failing cases found
  against the plan, their fixes and the runs that cover them.
- `Test procedure <test.html>`__ gives the scan chains, SCANCFG and the
  BIST run through the TAP for the test team, and the netlist simulations.
- Integration notes will follow with the hand-off views.
