bench-1: the testbench under the sign-off command
=================================================

``signoff run signoff/mee_top.toml --only design,bench`` on ``852de25`` passed all twelve runs
(17 of 17 items) in 1,024 s, nearly all of it the Verilator build. The runs themselves took
about 17 s together. Figures::

    bench_lines_per_kcycle=121 bench_known_zero_read_cycles=10
    bench_dram_read_return_cycles=14 bench_read_lines_per_kcycle=500

The workload's 121 lines per 1,000 cycles was the tree: it walked one leaf miss at a time, about
90 cycles for every eight lines. With the fill engine (``6d1f0d7``) the tree's own stream test
reaches 477 to 493, and the bench's workload 211 (bench-2, an own Verilator build of the same
bench with all twelve runs passing). The rest of the gap to 500 is outside the tree and not yet
traced.

Mutants
-------

The mutant check on the same commit stopped before drawing a mutant::

    with no mutant on, run test=workload of mee_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL: DRAM write of data line 0000000 is not the reference ciphertext

Swapping one module at a time for its Yosys-written Verilog showed the cause: an indexed
part-select with a variable offset on the left of an assignment (``slot_data[slot][128*beat +:
128] <= in_data``) is written back as a mostly out-of-range slice, which Verilator reads as zero,
so only beat 0 of every DRAM write line was stored. The right-hand forms, loop-index offsets and
packed arrays read back correctly. ``mee_req_assemble`` had already been rewritten without the
form; the two places left in the tree were rewritten as decoded selects in ``afd3893``, with the
tree test and the bench unchanged.
