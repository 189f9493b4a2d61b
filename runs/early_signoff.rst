Constraints by mode
===================

The SDC (``constraints/epf.sdc``) serves the flow and both sign-off modes, chosen by
``EPF_MODE``: unset in the flow, ``func`` or ``shift`` in sign-off. The first early sign-off run
(``signoff run signoff/epf.toml --early build/flow/placed.def``) passed lock, placement,
exceptions and constrained, and failed sdc on 10 of 21 items. The limits give budgets only to
the lane ports in func and each clock only in its own mode, while the SDC then set every port
in every mode:

.. code-block:: text

   fail uncertainty/func: scan_clk: no [[timing.clock]] gives uncertainty_ns
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
   fail driver/func: clk, rst_n, scan_clk and 16 more: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver
   fail input_delay/shift: in_desc[0], in_desc[100], in_desc[101] and 261 more: no [[timing.port]] gives input_ns

The ports cannot simply go unconstrained instead. The SI pins of the first scan flops keep their
setup check in func even with scan_en at 0, and the last flops drive scan_out, so without port
delays both are unconstrained endpoints, which a false path does not cure. In shift the lane
outputs leave flops on scan_clk and need delays as well.

The SDC therefore times each port on the clock that runs in the mode:

=======  ======================  ===========================  ===============================
Mode     Lanes                   Scan ports                   Test controls
=======  ======================  ===========================  ===============================
flow     clk, 355 / 445 ps       scan_clk, 2 ns               scan_clk, 2 ns (left free)
func     clk, 355 / 445 ps       clk, 355 / 445 ps            held at 0
shift    scan_clk, 2 ns          scan_clk, 2 ns               held at 1
=======  ======================  ===========================  ===============================

Both clocks exist in every mode. In func and shift the clock mux's select is held, so one of
them reaches no register; only the flow, where test_mode is free, needs the clocks declared
logically exclusive. Every port budget counts from the registers' mean arrival once the tree is
built, the test controls' in the flow too (from run r10 on); from the bare clock edge their hold
asked for the whole insertion delay on each path to a scan enable and to the scan outputs. rst_n keeps its one-period maximum delay in every mode.

Sign-off then needs these entries beside the locked ones, which only add budgets for ports and
clocks that the locked limits leave out:

.. code-block:: toml

   [[timing.clock]]
   name = "scan_clk"
   modes = ["func"]
   period_ns = 10.0
   uncertainty_ns = [0.008, 0.027]

   [[timing.clock]]
   name = "clk"
   modes = ["shift"]
   period_ns = 0.889
   uncertainty_ns = [0.008, 0.027]

   [[timing.port]]
   name = "*"
   modes = ["func"]
   input_ns = [0.0, 0.355]
   output_ns = [0.0, 0.445]
   driver = "BUFx2_ASAP7_75t_L"
   load_ff = 4.0

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 2.0]
   output_ns = [0.0, 2.0]
   driver = "BUFx2_ASAP7_75t_L"
   load_ff = 4.0

With them the early run on the placed DEF of p07 passed every check it makes (SIGNOFF
PARTIAL): lock, placement (taps by all 58,678 placed cells), exceptions 3 of 3, constrained 19
of 19 and sdc 21 of 21, with 64,160 timed endpoints. It took 5.7 minutes, most of it opening the
design in both modes. Without them the same run fails sdc as above, so ``make early`` fails
until the sign-off configuration carries them.
