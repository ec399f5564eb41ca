.. ============================================================================
.. handoff_1.rst : first hand-off views of both levels
.. ============================================================================

Hand-off 1
==========

``make handoff`` wrote the views of ``ime_slice`` and ``anteater_ime`` into
``build/handoff/LEVEL/`` from copies of the outputs of make signoff 4: the
routed databases, GDS and slice views, and the last sign-off run of each
level (ime_slice signoff 4 and the rerun of anteater_ime signoff 3). The
copies lay in a build folder of their own, so that sign-off's next run could
not empty them. The views were written at commit ``6052805`` and read back
with the check of commit ``56f84ab``.

The views and the way each is made are listed below.

.. table:: Hand-off views

   =======================  ========================================  ============================
   View                     Made from                                 Made by
   =======================  ========================================  ============================
   LEVEL.gds                ``build/LEVEL/6_final.gds``               copy
   ime_slice.lef            the slice's final abstract                copy (flow/abstract.tcl)
   anteater_ime.lef         ``build/anteater_ime/6_final.odb``        flow/abstract.tcl
   ime_slice_CORNER.lib     the slice's final views, which the top's  copy (flow/timing_model.tcl)
                            sign-off read
   anteater_ime_CORNER.lib  netlist, sign-off's SPEF, functional SDC  flow/handoff_liberty.tcl
   LEVEL.v                  sign-off's ``layout/final.v``             copy
   LEVEL_CORNER.spef        sign-off's ``parasitics/CORNER.spef``     copy
   LEVEL_MODE_CORNER.sdc    netlist, sign-off's SPEF, the mode's SDC  flow/handoff_sdc.tcl
   =======================  ========================================  ============================

Every Liberty view rests on the SRAMs' typical-only view, and so does every
slack below. These are estimates, and the README of the folder and the header
of each generated Liberty say so.

Reference register per corner
-----------------------------

The project's SDC takes each port budget from ``at_mean_arrival``, which
names the register whose clock arrival is nearest the mean at every corner
loaded. The first generator wrote one SDC per mode from a session with SS, TT
and FF loaded. Read back at one corner, it missed the slice's sign-off by up
to 1.2 ps::

    ime_slice    shift SS setup     3582.2     3583.4      1.2  FAIL
    FAIL  setup differs from sign-off by 1.2 ps

Sign-off loads one corner a session, and its register differs by corner
(``u_lane.input_word[21]`` at SS, ``u_lane.input_cur_data[32]`` at FF). With
SS alone loaded, the SS read-back matched and FF missed by 4.1 ps. The
register chosen for all three corners at once lies up to 1.2 ps from each
corner's own, so the generator now runs once per mode and corner, and writes
one SDC for each.

The slice's worst slack differences, read back against sign-off, are given
below for each way of choosing the register. The shift mode alone was run
with SS alone loaded.

.. table:: Slice read-back difference, ps

   ==================  ===============  ==========  =================
   Check               SS, TT, FF at    SS alone    One session per
                       once                         corner
   ==================  ===============  ==========  =================
   func SS hold        +0.7             n/a         0.0
   func FF setup       +0.6             n/a         0.0
   shift SS setup      +1.2             0.0         0.0
   shift FF setup      -0.6             +4.1        0.0
   shift FF hold       0.0              -2.4        0.0
   ==================  ===============  ==========  =================

What write_sdc does
-------------------

The words that ``at_mean_arrival`` returns become ``-reference_pin
[get_pins {REGISTER/CLK}]`` on every input and output delay, with
``-add_delay``. The case analysis on ``scan_en`` is written as
``set_case_analysis`` on the port, and the propagated clocks that
``at_mean_arrival`` sets once the tree is built are written too. The comments are lost, so each generated SDC lists the project's
exceptions with the comments above them in its header. With several corners
loaded, each derate on a library cell was written once for every corner. The
derates on library cells also come in no fixed order between sessions.

Read-back
---------

``flow/handoff_check.sh`` reads each SDC in OpenSTA on the hand-off netlist
and SPEF, one corner a session, with the libraries that the generator read.
It compares the worst setup and hold slack with sign-off's ``setup.rpt`` and
``hold.rpt`` and fails on a difference over 1 ps. It then writes the
constraints as read, in sign-off's units and digits, and compares them line by
line with sign-off's ``effective.sdc``, in any order. Any warning from
OpenSTA also fails the session. TT was compared as well as SS and FF. The
results of the run are listed below.

.. table:: Read-back against sign-off

   ============  =====  ======  ===========  ===========  ==========  ============
   Level         Mode   Corner  Setup ps     Hold ps      Difference  SDC lines
   ============  =====  ======  ===========  ===========  ==========  ============
   ime_slice     func   SS      +5.2         +15.9        0.0         2122, same
   ime_slice     func   TT      +111.8       +14.7        0.0         2122, same
   ime_slice     func   FF      +166.8       +7.6         0.0         2122, same
   ime_slice     shift  SS      +3582.2      +15.9        0.0         2122, same
   ime_slice     shift  TT      +3703.9      +14.7        0.0         2122, same
   ime_slice     shift  FF      +3773.0      +7.6         0.0         2122, same
   anteater_ime  func   SS      -43.3        +10.7        0.0         1677, same
   anteater_ime  func   TT      +44.6        +7.0         0.0         1677, same
   anteater_ime  func   FF      +72.7        -10.4        0.0         1677, same
   anteater_ime  shift  SS      +1680.4      +10.7        0.0         1595, same
   anteater_ime  shift  TT      +1776.0      +7.0         0.0         1595, same
   anteater_ime  shift  FF      +1831.3      -10.4        0.0         1595, same
   ============  =====  ======  ===========  ===========  ==========  ============

The check was run on changed copies of ``ime_slice_func_ss.sdc`` through
``CHECK_SDC``, with ``CHECK_LEVELS=ime_slice CHECK_MODES=func
CHECK_CORNERS=SS``. The ``-max`` input delay of ``bank_addr[0]`` was raised
from 533.333 to 633.333 ps by::

    sed -E '/-max .*\[get_ports \{bank_addr\[0\]\}\]$/s/^set_input_delay 533\.333 /set_input_delay 633.333 /'

and the check failed::

    ime_slice    func  SS     setup        5.2      -16.7      -21.9  FAIL
    ime_slice    func  SS     sdc         2122       2122          2  FAIL

Raised by 10 ps only, the budget stays off the worst path (about 83 ps of
slack),
and the slack comparison alone passed it. That is why the constraints are
compared as well, which fails it with ``2 lines differ from sign-off's
constraints``. It also failed on a reference pin renamed to one that does not
exist (``Error 130 ... pin not found``), on an extra ``set_load`` on a port
that the slice does not have (``Warning 366``), and with ``HANDOFF_SIGNOFF``
naming an empty folder (``missing report``).

Top Liberty
-----------

The top's model is written from its functional SDC, with port drivers left
out by the new ``::timing_model_view`` guard and ``scan_en`` free. Without
lifting the functional mode's setup exception on ``scan_in``, the SS view
had only hold arcs on the scan inputs. It now has setup and hold arcs there,
and the scan outputs have their clock-to-output arcs.

Run times
---------

From an empty folder ``make handoff`` took 6 min 23 s. The views took
4 min 10 s, two OpenROAD sessions at a time with 4 threads each. The 12 SDC
sessions took 28 to 40 s each, the top's 3 Liberty sessions 41 to 43 s and
its abstract 22 s. The read-back took 2 min 12 s, in 12 OpenSTA sessions two
at a time. With the views up to date and the constraints compared too, a
second run took 2 min 49 s. After main was merged into the branch (commit
``248d029``), whose flow settings had changed, every view was written again
in 7 min 49 s. The read-back gave the same table, and the top's abstract and
its SS Liberty came out byte for byte as before.

Not checked
-----------

- The views come from databases that are not signed off. The slice's
  sign-off ends OPEN and the top's FAIL, with setup at -43.3 ps (SS) and
  hold at -10.4 ps (FF), and the README of the folder says so.
- There is one SDC per mode and corner, not one per mode, for the reason
  above.
- The top's Liberty was read by OpenSTA at every corner (538 pins, which are
  the 525 port bits and 13 buses), and its 40 scan inputs and outputs have
  their arcs at every corner. It was not compared with flat timing of the
  top. The slice's Liberty was written from the route stage's SPEF, which
  for both levels equals sign-off's but for its date line.
- The top's abstract has 525 signal pins, as many as the netlist's port bits,
  plus VDD and VSS on M9. It was not compared with the GDS. Its obstructions
  cover the whole outline on M1 to M9, pin shapes included, so a router at
  the chip must reach pins inside an obstruction, as the top's router does
  for the slice's M5 pins.
- The generator and the read-back both read SEQ libraries in which the
  condition on the ICG clock arc is removed. A timer on the kit's libraries
  leaves the shift mode's gated registers untimed, and the README says so.
- ``make signoff`` was not run with the new step, which it calls after its
  own checks. ``make handoff`` ran on copies, through the build folder's
  link, with the default ``HANDOFF_FROM`` and ``HANDOFF_SIGNOFF``.
