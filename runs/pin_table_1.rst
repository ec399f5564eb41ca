.. ============================================================================
.. pin_table_1.rst : south pin table of the routed top, and its bad inputs
.. ============================================================================

Pin table 1
===========

``make pin-table`` was run at commit ``5151f7c`` on a copy of the routed top
database of make signoff 4 and took 2 s. It found the 339 pins of
constraints/anteater_ime_south.pins on the south edge in the file's order, on
M3, M5 and M7 in turn (113 each), between x = 210.285 and 221.776 um, and wrote
the Anteater-IME South Pin Table::

    pin_table: PASS  339 south pins in the order of constraints/anteater_ime_south.pins, table doc/south_pins.rst

The script was seen to fail, with exit 1 and no table written, on three bad
inputs:

.. table:: Bad inputs

   ==========================================  ================================================================
   Input                                       Output
   ==========================================  ================================================================
   order file with ``refill_valid`` and        ``FAIL  position 2 holds refill_valid, ... lists refill_ready``
   ``refill_ready`` swapped
   order file with ``s_axi_awvalid`` added     ``FAIL  s_axi_awvalid of ... is not on the south edge`` and
                                               ``FAIL  position 340 holds nothing``
   a database path that does not exist         ``FAIL  ORD-0007``
   ==========================================  ================================================================

A run without ``DATABASE`` set failed in the same way. The pins' order is
taken from their centres, and two pins with one centre fail. Pin widths and
the pins' distance from the die edge are not checked here.
