repair-4: a key load while disabled, and reads whose leaves are in DRAM
========================================================================

Two faults were found by running the top's ports against the documents on the RTL of ``dfc03f5``.
Both are mended in the top alone (``3084bfc``, ``35c4b56``, ``b63a8e9``), and the slice is unchanged.

Key load with ENABLE clear
--------------------------

After the firmware sequence with two key IDs, 10 non-zero writes and 10 reads of pages never
written (known-zero reads whose bitmap words were not cached), every answer received, then
``CTRL`` = 0, a new key for the same ID left ``KEY_BUSY`` at 1 for over 25,000 cycles on every seed.
It fell within 9 polls of ``CTRL`` = 1.

The rekey's drain waits until every request issued before the hold has had its context and key
read sent to its slice. A known-zero read is answered from the bitmap before its version comes
back, and with the enable clear the tree takes no version request and sends no node read, so the
drain counts stayed at 1, 0, 2 and 3. The drain now counts as done while the enable is clear: by
the firmware obligation every request has then been answered, and only known-zero reads are
answered before their key read. Their contexts reach the slices after the next enable and are
dropped there. The order tables' wait and the merge's flush hold no work that the enable stops.

The ``rekey`` run gained two rounds of this case (the reload of key A after traffic on A, and after
traffic on another key), which check ``KEY_BUSY`` within 250 polls with ``STATUS.ENABLED`` at 0,
and then old, known-zero and new lines after the enable. Both rounds fail on ``dfc03f5`` on every
seed tried, and pass after the mend with ``KEY_BUSY`` clear at the first poll.

Reads whose leaves are in DRAM
------------------------------

Input: 1,024 non-zero writes to a far region 2^20 lines away, 8,192 non-zero writes in address
order to a region at a random multiple of 8,192 lines, then (a) 1,024 reads of the region's first
lines and (b) 1,024 reads of the far region, with the partner at exactly 140 cycles and credits
returned at once. The README of ``dfc03f5`` had dropped the figure that it used to give for such
reads (345 over a 1,024-line read, about 410 once running).

Two causes were mended:

- The four slices share one 256-bit DRAM response bus, which slice lines alone fill at 0.5 line a
  cycle. Tree lines took a cycle of it too, so the bus needed about 1.07 cycles a cycle, each
  read's round trip grew to about 165 cycles, the 24-pad stores filled and each slice lost an AES
  slot about every 40 cycles. Tree lines now have response flops of their own (582 flops behind a
  clock gate) and leave the queue beside a slice line's upper beat.
- The fill engine found an ascending run only among the requests that the version pipeline had
  taken. When a run's first leaf missed, the pipeline held only that leaf's lines, so the run was
  seen once the leaf was installed, and the next leaf then missed too. The steer now reports each
  version request as it joins its queue, up to 12 requests ahead, and the fill engine follows runs
  there with 16 fetch slots instead of 12.

========================================  ==============  =============  =============
figure (six seeds)                        ``dfc03f5``     ``35c4b56``    ``b63a8e9``
========================================  ==============  =============  =============
(a) first answer                          609 cycles      609 cycles     619 cycles
(a) whole read                            293             301 to 303     334 (343 on
                                                                         seed 1)
(a) 128th to 896th answer                 462             487 to 493     498
(b) 128th to 896th answer                 419             459            465
(b) first answer                          3,575 to 3,587  same           3,575 to 3,644
========================================  ==============  =============  =============

The whole read of (a) still misses 345. Its start waits for the leaf parent, the first leaf and
the first line's data one after another, and in this input the parent's row first holds a leaf
parent that the write stream's read-ahead made past the region's end, whose eight leaves are
detached first. Early DRAM reads of the parent and the first leaf, verified on adoption, were tried
and brought the first answer to about 401 cycles but the whole read only to 335, and they hung four
bench runs, so they were not kept.

The ``read_stream`` run now reads back both regions after its stream. It fails below 410 once
running in (a) or (b), or when (b) misses its first-answer and total bounds, and it prints the
whole-read rate as the figure ``cold_read_lines_per_kcycle``, which a sign-off goal holds to 345
(pending). None of the kept checks fails on ``dfc03f5``; the goal does (293). With a partner at 600
cycles every kept check fails.

Bench after both mends (the sign-off command's bench, ``5413bde``): write stream 500 sustained,
read stream 500 between its 128th and 896th answer, the workload's read-back 343 over the read and
499 once running, far region 465, first far answer after 3,644 cycles, known-zero read 10 cycles,
DRAM data to fabric 15 cycles. Mutants: 26 of 30 and 16 of 20 at the top, as before. The bench's
runs now take 55 s in all, over the 40 s that the sign-off command asks for gate-level runs.
