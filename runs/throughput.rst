Throughput
==========

The interface specification (Throughput) promises two figures and gives the rates of
other blocks for reference. ``make throughput`` at commit ac1ec06 measured all of them
on the RTL of release 1.3, the patched copy of ``eco/strip_fill_wait``, at 2 and 4
lanes, in 57 s. The script (``scripts/throughput/``) builds the top-level testbench with
a ``LANES`` parameter and a sequencer of its own. The testbench's driver, cache,
scoreboard and monitor are used as they are, so every beat was compared with the
reference model, and every run ended with ``BENCH PASS``.

Every block is sent once first, untimed, so that its rows are in the window. Timing
starts only when every beat has arrived and ``STATUS.IDLE`` reads 1, and a run fails if
the block makes a request while it is timed. None did. Both ready signals are high, the
cache answers after 24 to 40 cycles, and the clock period is 1.0 ns. A back-to-back rate
is the samples after the first beat of the first timed command over the cycles from that
beat to the last beat of the last command.

.. code-block:: text

   LANES  figure                                    measured
       2  block16 alone, cycles to last beat        213 (first beat 38, 3 copies)
       2  strip rate, vscale_1                      2.000 (960 samples in 480 cycles)
       2  back to back, luma4 (512 commands)        0.727 (8188 in 11255 cycles, 0.725 from acceptance)
       2  back to back, luma8 (256 commands)        1.067 (16380 in 15351 cycles, 1.065 from acceptance)
       2  back to back, luma16_v2 (48 commands)     0.842 (12284 in 14582 cycles, 0.840 from acceptance)
       2  back to back, luma32 (16 commands)        1.642 (16380 in 9975 cycles, 1.636 from acceptance)
       4  block16 alone, cycles to last beat        121 (first beat 37, 3 copies)
       4  strip rate, vscale_1                      4.000 (992 samples in 248 cycles)
       4  back to back, luma4 (512 commands)        1.144 (8188 in 7157 cycles, 1.139 from acceptance)
       4  back to back, luma8 (256 commands)        2.135 (16380 in 7672 cycles, 2.125 from acceptance)
       4  back to back, luma16_v2 (48 commands)     1.686 (12284 in 7288 cycles, 1.678 from acceptance)
       4  back to back, luma32 (16 commands)        3.287 (16380 in 4984 cycles, 3.263 from acceptance)
   THROUGHPUT PASS

The strip rates at vertical ratios 1/2 and 1/8 equal those at ratio 1. ``luma16_v2`` is
16 x 16 luma at ``ratio_y`` 32768 and ``ratio_x`` 16384. ``CNT_CONFLICT`` and
``CNT_FILL_WAIT`` read 0 after every timed part. The same script on the copy of release
1.2, before it was committed, gave the same cycle counts, but ``CNT_FILL_WAIT`` read 4
after every timed part there, the lookup waits that release 1.3 no longer counts.

The script fails on a build or run that fails, on a missing figure, and on a promised
figure that is missed. It was seen to fail on a copy whose vertical filter had its
output credit cut to 8 (16 x 16 block in 319 cycles, strip rate 0.923) and on a copy
that swapped the halves of each beat (``BENCH FAIL``).

The testbench's own strip figure (``strip_samples_per_cycle``) takes the lowest of its
per-ratio rates, but under Verilator 5.046 its per-ratio sample totals accumulate
(960, 1,920 and 2,880 samples), because the simulator mishandles a ``ref`` argument
bound to an array element with a variable index. That figure could therefore hide a
slower ratio. The testbench is frozen, so this script, which does not use the
construct, stands in for that figure.
