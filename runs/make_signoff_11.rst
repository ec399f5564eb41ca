.. ============================================================================
.. make_signoff_11.rst : stopped by a machine replacement in the top's route
.. ============================================================================

make signoff 11
===============

``make -j2 routed abstract`` from an empty build folder, started at 09:33
on a replaced machine, with the error-reporting mend of the top's core
registers (``95055dd``) in the RTL. The slice's inputs were those of make
signoff 10. The machine was replaced at about 12:20, during the slice's
repair and the top's detailed route; the build folder was lost with it, so
this run has no routed database, no sign-off run and no own check. Its
figures below are read from the logs while it ran. It decided the refill
constraints of make signoff 12.

Changes
-------

.. table:: Changes against make signoff 10

   ============================  =============================================  ==========================================
   Change                        Reason                                         Commit
   ============================  =============================================  ==========================================
   ERROR_STATUS bits 1 and 2     an error set its bit again when its result     ``95055dd``
   from the lane flags only;     was checked; a lane flag formed before a
   lane flags masked with the    one-cycle reset reached the slices was
   slices' reset register        counted after it (bench runs
                                 ``error_clear`` and ``reset_inject``)
   Refill entry gates' copies    ``refill_data[55]`` into ``refill_code[55]``   ``ff976bc``, ``6a0ed57``
   balanced each on its own,     -14.1 ps at sign-off (make signoff 10), its
   60 ps after the mean          clock 87 ps before the port budgets'
                                 reference register
   30 ps more setup              the second tree attempt moved the clock but    ``0d9a8b8``
   uncertainty on the 280        the repair left a BUFx2 driving 25.3 fF on
   refill entry registers at     ``refill_data[52]`` (+12.3 ps at the tree)
   the tree and global route
   ============================  =============================================  ==========================================

Slice
-----

Synthesis took 1 minute and placement 3. The detailed route ended with 0
violations at about 10:40. The repair (``flow/eco.tcl``) inserted 88 cells
and then 21 delay cells, and was in its second full reroute when the
machine was replaced.

Top
---

- Placement (09:36 to 09:50): +2.55 ps, 45,656 cells, 114,527 um2 of cell
  and macro area.
- Tree, first attempt (``ff976bc``): +12.02 ps setup, +5.22 ps hold; the
  refill entry registers' clock did not move.
- Tree, second attempt (``6a0ed57``, gate copies 60 ps late): the refill
  clock moved, and ``refill_data[52]`` into ``refill_code[52]`` read +12.3 ps
  behind a BUFx2 driving 25.3 fF.
- Tree, third attempt (``0d9a8b8``): +11.10 ps setup, +8.77 ps hold after
  1,264 hold buffers, 115,021 um2; the refill port paths read +42.4 ps with
  the uncertainty of the committed SDC.
- Global route: no overflow; the closing rounds went from setup +0.30 ps
  and hold -5.49 ps in round 1 to +9.93 ps and +10.09 ps in round 3, with no
  slew miss, 50,396 cells and 115,282 um2.
- Detailed route at 12 threads from about 11:10; at 11:58 a later pass
  stood at 80% with 130 violations. It ended with the machine.

Not done
--------

No database, sign-off run, flat timing or own check came from this run.
Make signoff 12 repeats it at commit ``41d1a15`` (the same build inputs, the
later commits change documents only) from an empty build folder.
