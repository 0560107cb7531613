darwen_ecc placement on the partition of commit ea000cb
=======================================================

These runs placed the top with ``make darwen_ecc-place`` on a clean checkout,
around the abstract of the partition's placement P5. The abstract still has
ideal clocks, so every figure here is an estimate.

Run T2, the flow of commit 931ed5e
----------------------------------

.. code-block:: text

   [23:17:13] darwen_ecc place: SS estimate: WNS -344.4 ps, TNS -1662.5 ps, worst hold 43.5 ps

Six endpoints failed, in three groups:

=========  ===============================================================
slack ps   path
=========  ===============================================================
-344.4     ``u_mbist_ctrl.g_fail_pipe[7]`` stage 2 to stage 1 of the same bit
-294.2     ``core_rst_delay_n[3]`` to ``u_part7/rst_n``
-254.5     ``core_rst_delay_n[3]`` to ``u_part6/rst_n``
-174.1     ``u_mbist_ctrl.g_fail_pipe[7]`` stage 2 to stage 1
-161.3     ``ring_out_data[38]`` register to its port
-16.2      ``ring_out_data[12]`` register to its port
=========  ===============================================================

- The fail-map pipeline is a chain of flops with nothing between them, so
  wirelength gives the placer no reason to spread its stages, and one stage
  of partition 7's chain came out about 900 um long.
- The abstract sets 749 ps of setup at each partition's ``rst_n`` pin. The
  abstract is written without case analysis, so it keeps the test-mode path
  in which ``test_mode`` bypasses the partition's reset register and the raw
  pin reaches the synchronous clear of every flop. In the functional mode the
  partition's own timing (P5) meets its 468 ps budget at that pin. A view
  written with the functional case analysis, or a test-mode budget for
  ``rst_n``, is needed before this pair can be judged.
- The west-zone fence holds the ring output registers, 1,000 um from the
  ring-out pins on the east edge, with half the 4 ns period outside.

Runs T3 and T4, trying to move the registers
--------------------------------------------

T3 gave each pipeline stage a small exclusive fence along the north strip and
put the ring output registers in an east-zone fence. Global placement stopped
at both 12 and 24 um fence widths::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

T4 dropped the fences and moved the same registers after global placement,
leaving the legalizer to settle them:

.. code-block:: text

   [23:51:56] darwen_ecc place: moved 12 pipeline stages along the strip and 65 ring output registers east
   [23:54:44] darwen_ecc place: SS estimate: WNS -945.0 ps, TNS -55698.1 ps, worst hold 42.8 ps

The buffers that timing-driven global placement had already put on these nets
stayed where they were, so the moved flops now reached them by long detours
(a fail-map stage of 15 repeaters and 1,565 ps).

Run T5, holding the registers through global placement
-------------------------------------------------------

T5 puts the same registers at the same places before global placement, holds
them there (FIRM) through placement and repair_design, and releases them to
the legalizer. The ring output registers leave the west-zone fence.

.. code-block:: text

   [00:01:44] darwen_ecc place: holding 12 pipeline stages along the strip and 65 ring output registers east
   [00:09:16] darwen_ecc place: SS estimate: WNS -291.2 ps, TNS -793.7 ps, worst hold 43.3 ps

The fail-map and ring output paths are gone from the failing list. What is
left:

=========  ===============================================================
slack ps   path
=========  ===============================================================
-291.2     ``core_rst_delay_n[3]`` to ``u_part6/rst_n``
-209.9     ``core_rst_delay_n[1]`` to ``u_part3/rst_n``
-82.8      ``core_rst_delay_n[2]`` to ``u_part5/rst_n``
-49.2      ``core_rst_delay_n[0]`` to ``u_part1/rst_n``
-38.3      port ``ring_in_data[57]`` to ``ring_out_data[50]``
=========  ===============================================================

Every reset path ends at a pin whose 749 ps setup comes from the test-mode
path in the mode-merged abstract (see T2). Without them the worst slack is
-38.3 ps, on a ring flit that passes through the block in one ring_clk cycle
after 2 ns of input delay, which is within 5% of the core period.

.. image:: darwen_ecc_place_t5.png
   :width: 100%

=====================  =========  =========  ==========  ==========
figure                 T2         T3         T4          T5
=====================  =========  =========  ==========  ==========
WNS at SS (ps)         -344.4     stopped    -945.0      -291.2
TNS at SS (ps)         -1,662.5   stopped    -55,698.1   -793.7
worst hold (ps)        43.5                  42.8        43.3
=====================  =========  =========  ==========  ==========

Next fix
--------

The reset paths need a partition view written with the functional case
analysis (or a test-mode budget for ``rst_n`` agreed between the levels), and
the top's per-pair reset stage registers, which synthesis merged into one
chain, kept apart so that each pair gets its own. Neither has been run.
