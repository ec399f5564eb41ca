.. ============================================================================
.. gate_1.rst : first run of the placed-database gate
.. ============================================================================

Placed-database gate 1
======================

The gate (``make gate-ime_slice``) reads the placed database, both SDC files
and the slice's settings, and fails on SDC queries that match nothing,
unconstrained endpoints, macros that are unplaced, outside the die or
overlapping, and supply pins that are not on a supply net.

Its first run on the placed slice failed::

    check_placed: place3078/VDD is not on a POWER net
    check_placed: FAIL 6004 supply pins are unconnected

The 6,004 pins belong to the buffers and tie cells that placement and repair
add after the power grid stage, whose global connection rules act only on the
cells present at that time. Placement now ends with ``global_connect``, which
left no unconnected pin on the same database.

The run was repeated with an SDC that names a port the slice does not have,
and failed with ``1 SDC queries match nothing``, so the SDC part of the gate
is seen to fail on a bad input. Unconstrained endpoints and the macro checks
passed on the slice.
