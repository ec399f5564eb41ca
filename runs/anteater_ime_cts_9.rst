.. ============================================================================
.. anteater_ime_cts_9.rst : next build's clock tree stage, on make signoff 6
.. ============================================================================

anteater_ime cts 9 and grt 8
============================

The clock tree and global-route stages of the next build (commit
``d5b9b77``) on the top's placement of make signoff 6, at 7 threads, in a
build folder of their own, beside make signoff 6's route. New against make
signoff 6's tree (``ccf6bf0``):

- scan chains walked again in clock order once the tree is built (tree by
  tree, nearest leaf, nearest flop; the same flops, lengths and inversions;
  each chain's last flop stays last);
- port buffers more than 20 um from their pin moved to it, so that the
  channel between the slices is driven by a cell.

Tool lines::

    cts: 160 port buffers moved to their pins
    cts: 87 far sinks moved to a nearer leaf, 30 left where they were
    scan: 8 chains in clock order, leaf changes 6824 to 1896, hops 32956 to 38578 um, 21 buffers removed

======================================  ==================  ==================
Figure                                  make signoff 6      this run
======================================  ==================  ==================
hold buffers after the tree             3,713               1,001
setup after the tree, SS                -9.56 ps            -9.56 ps
hold after the tree, FF                 +3.13 ps            +3.33 ps
slew buffers at global route            985 in 542 nets     968 in 526 nets
hold buffers at global route            none (470           461
                                        endpoints, 3 cells
                                        resized)
setup after global route                -2.62 ps            -1.84 ps
hold after global route                 -2.35 ps            +5.01 ps
overflow                                0                   0
cell area with the slices               115,490 um2         115,285 um2
======================================  ==================  ==================

The scan hops lengthen by 17%, and the tree needs 2,712 fewer hold buffers.
The next build keeps both changes. Not routed: a second top route beside make
signoff 6's would have slowed the build whose sign-off this session waits
for.
