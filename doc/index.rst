Darwen-ECC
==========

Darwen-ECC is the partial-line ECC engine between a DDR5 memory scheduler and
the DFI of four channels, built in ASAP7 at 1.067 GHz. It holds eight
partitions, each owning one 40-bit sub-channel, and a top level with the
register ring node, the TAP, the memory BIST controller and the error log.

- `Darwen-ECC plan <plan.html>`__ covers the codes, request handling,
  pipeline, clocks, test logic, floorplan and power.
- `Darwen-ECC interface <interface.html>`__ covers every port, register and
  outcome that the testbench checks.
- `Ordering model <ordering.html>`__ covers the request ordering rules and
  their model checking.
- `Design review <design_review.html>`__ lists the faults found in the plan and
  their fixes.
- `Darwen-ECC integration <integration.html>`__ covers what the chip provides
  and what it gets back.
