repair-3: two-way leaf sets that outlive their parents
======================================================

A few scattered lines thrashed the node cache. Each set held one row, each level had a fixed range
of sets, and inclusion evicted every cached node under a node that left. Two lines whose nodes
shared a set at any level evicted each other there and everything below. Lines 4,096 apart share
their leaf and level-1 sets, since their leaves are 512 apart and their leaf parents 64 apart,
multiples of the 256 leaf and 64 level-1 sets (design review row S11).

Fix
---

Leaves are now two-way, with a hashed set index, and a leaf may stay cached after its leaf parent
has left (``a5bce0c``, ``f47722e``). A leaf parent that leaves writes back its dirty leaves and
detaches them, and they stay cached clean. Reads use a detached leaf as it is, and a write
attaches it first, which fetches the leaf parent again. A leaf parent counts the fetches under it
from their issue, and its flush stops at that count. The tree model checks the new rules
(``make model``, the tree target) and the specification's section on the integrity tree gives
them.

An earlier trial of two-way hashed leaves without detaching cost the write stream a walk for every
dirty leaf whose parent had left (195 in the workload run). Detached leaves are clean, so the
stream no longer pays for them.

Results
-------

Bench figures are from the sign-off command's bench on the RTL of ``2d812dd`` in Verilator, and
the earlier ones from the README of ``d3463b0`` and its run records.

==============================================  ====================  ====================
figure                                          before                after
==============================================  ====================  ====================
six warm random lines, 20 reads each            480 tree reads        0 tree reads,
                                                over 120 reads        3 cycles a read
four warm lines 4,096 apart, 20 reads each      2 tree reads a read   0 tree reads,
                                                                      8 cycles a read
write stream, sustained and end to end          500, 463              500, 459
region read-back (leaves cached), sustained     -                     462, first answer
                                                                      after 537 cycles
far region read-back (leaves in DRAM)           463                   419, first answer
                                                                      after 3,631 cycles
read stream in address order                    500, 420              500, 420
top cells at synthesis                          110,965               112,243
==============================================  ====================  ====================

The ``latency`` run fails when a warm line costs a tree read, and passes now. The far region's
read-back is slower than the earlier figure, and its first answer comes after 3,631 cycles. That
was not traced in this round.

Not run: gate-level simulation of the new RTL.
