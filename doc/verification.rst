Garfish-BPI verification
========================

The testbench in the test plan checks the function of the top through its
ports, and the sign-off command runs it on the RTL and on the netlists,
together with the equivalence and clock-domain checks. Two properties fall
outside all of these: that every scan chain of a netlist shifts, and that
no control output of the top is unknown after a reset from an unknown
state. We check them with two benches of our own, in ``tests/scan`` and
``tests/reset``. Both write under ``$(BUILD)/checks``.

==================  ==========================================  =================
Target              Runs                                        Time
==================  ==========================================  =================
``make scan-tile``  chain check and shift bench on the tile's   about 50 s
                    placed netlist
``make scan-top``   the same on the top's placed netlist, with  about 6 min
                    the tile's netlist in every tile instance
``make xreset``     reset bench on the RTL of the whole top,    under 1 s
                    twice
==================  ==========================================  =================

Scan shift
----------

The layout flow writes a chain list next to each placed netlist: a header
line for each chain, then its flops from ``scan_in`` to ``scan_out``. A run
has three steps.

First, ``tests/scan/chains.py`` reads the list and the netlist. Every scan
flop of the netlist (every cell with an SI pin) must stand in exactly one
chain, and each header must give the number of flops listed under it. The
script then follows each chain through the netlist, from ``scan_in[k]``
through the SI and QN pins of each flop in the list's order to
``scan_out[k]``, and stops at the first link that starts anywhere else.
Buffers may stand on a link, and so may an even number of inverters: in
the placed tile some SI pins hang on an inverter pair behind the previous
flop's QN. At the top, chains 0 to 7 are not in the top's own list. Chain k
runs through chain k mod 4 of each tile of its half in the order the
interface description gives, and the tile's list gives their flops.

Second, ``tests/scan/cell_models.py`` writes a zero-delay model of every
cell the netlist uses, from the functions in the slow-corner Liberty files
of both flavours, because the platform ships Verilog models for RVT cells
only. Flops come from the ``ff`` groups and the clock gate from its gating
type, with the latch open while the clock is low. Physical cells without
pins become empty modules, and any other cell without a function stops the
run.

Third, ``scan_tb`` shifts with ``scan_en`` and ``test_mode`` at 1, every
clock port on one 10 ns clock and all other inputs at 0. Each chain is fed
64 alternating bits, 64 bits in pairs and then random bits, for 2L + 256
cycles, where L is the longest chain. SDFH has only an inverted output, so
a chain of n flops must return the bit it took n cycles earlier, inverted
when n is odd. Every bit from the n-th cycle on is compared. Alternating
bits cannot tell a chain one flop longer from an inverted one, which is
why the random bits follow. The bench runs in the four-state simulator
from an all-X start and then in Verilator, and both runs must end with
``SCAN PASS``. In the four-state run each output stays X until the n-th
rising edge, so a flop that never leaves X fails the compare as well.

The check covers shift only. Capture, fault coverage and hold on the shift
paths are not judged here, since the models have no delays.

Four-state reset
----------------

``reset_tb`` runs the RTL of the whole top, with NUM_TILES = 16 and the
SRAM and clock-gate models, in the four-state simulator from an all-X
start, with no random start state. Both resets are low from time 0 for
their minimum low times: ``core_rst_n`` for 40 core cycles (with at least
3 pclk cycles) and ``presetn`` for 4 pclk cycles. The core clock runs at
1.112 ns and pclk at 10 ns.

Half a cycle after every rising edge, from the fourth edge of its clock
on, each control output must be 0 or 1: ``job_ready``, ``fill_ready``,
``res_valid`` and ``scan_out`` on core_clk, ``apb_pready`` and
``apb_pslverr`` on pclk. The reset reaches the port flops at the third
edge (E2), so the check starts one edge later, while the reset is still
held. The result fields must be known whenever ``res_valid`` is 1, and
``apb_prdata`` whenever ``apb_pready`` is 1. After the release the inputs
stay idle for 400 core cycles. The bench then sets ENABLE, because
``job_ready`` shows the job queue's state only while ENABLE is 1, waits
100 core cycles and reads INFO and CTRL.

``make xreset`` runs the bench twice. In the first run the inputs are idle
throughout (valid and select inputs 0, ``res_ready`` 1). In the second
(``+inputs=x``) every input but the clocks and resets is X while the
resets are held, and the data inputs stay X after them, so the run also
shows that no data input reaches a control output.

Resets in traffic and either reset alone are left to the testbench.

Results
-------

``make signoff`` runs both scan benches on the final (routed) netlists.
On the builds of runs ``2026-12-23_tile_route_3`` and ``top-route-7``:

==================  ===================================================  ========
Run                 Result                                               Time
==================  ===================================================  ========
``scan-tile``       2,662 scan flops in the netlist and in the list,     43 s
                    chains of 665, 666, 665 and 666 flops, every link
                    found. ``SCAN PASS 4 chains, longest 666, 3694
                    bits compared`` in both simulators.
``scan-top``        11 chains, the tiles' chains strung through the      6 min
                    tiles of each half, longest 5,328 flops.
                    ``SCAN PASS 11 chains, longest 5328, 72740 bits
                    compared`` in both simulators.
``xreset``, idle    ``RESET PASS 2973 checks, inputs idle``              0.2 s
``xreset``, X       ``RESET PASS 2973 checks, inputs X``                 (both)
==================  ===================================================  ========

Verilator's build takes most of each scan run: about 40 s on the tile and
5 minutes on the top.
