.. ============================================================================
.. fourstate_1.rst : four-state reset simulation of the RTL in Icarus
.. ============================================================================

Four-state simulation 1
=======================

``make fourstate`` simulates ``anteater_ime`` in Icarus Verilog with every
register starting unknown, holds both resets for four ``axi_clk`` edges, and
checks every control output for 50 core cycles after both resets have been
released for two ``axi_clk`` cycles. The ready and valid outputs must be 0 at
every edge during reset. The run was made on the RTL at commit ``d281a46`` and
took 24 s::

    INFO data output bits unknown at start of check: 75 of 100 (res_data 43, s_axi_rdata 32, ...)
    INFO 13 edges checked in reset, 100 after reset, 0 errors
    FOURSTATE PASS

The check was seen to fail on a copy of the AXI register block without the
reset of the register behind ``s_axi_bvalid`` (unknown at all 100 edges) and on
a copy of the top without the reset gate on ``refill_ready``.

Icarus 13 cannot elaborate ``ime_lane`` and ``ime_crossbar`` from their
source, so the script has Yosys write both as plain Verilog first. In that form
an unknown select passes the unknown on, so those two units are simulated more
pessimistically than their source. The kit SRAM models are read with their
specify blocks left out, because Icarus rejects them. A register whose
unknown value is overwritten at the first edge after reset (the one behind
``refill_ready``) is not caught by this kind of check. ``scan_out`` is tied low
in the RTL, so its check says nothing about the chains yet. The run is on the
RTL only; the same check on the netlists is not made yet.
