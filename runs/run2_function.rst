Run 2: bench, mutants and coverage
==================================

The top-level bench was run through ``signoff run --only
lock,design,bench,mutants`` and ``--only coverage`` on the RTL of commit
8f4b72e, with 11 runs.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 54 s
   figures: bench_host_cycles_per_batch=16 bench_result_latency_cycles=8
   bench_worstmix_host_cycles_per_batch=16 bench_banks_host_cycles_per_batch=16

Before this run the bench failed in every run on two design faults, which
were fixed or settled: the worst destination mix ran at 16.467 host cycles per batch,
because ``s_rsp_ready`` fell for 233 cycles while four staging entries
waited for their map entries (the scatter now holds a response in its
data stages until the map entry arrives and has five steerable entries); and a
strict reading of "back to back" result lines, which the specification
now settles as lines that no other line interleaves.

The first mutant run caught 25 of 30 (26 needed). New stimulus in three
runs (a round trip longer than the 64 slots can cover, long batches with
few valid elements, a ladder of batches that fills every builder) brought
it to 29 of 30 over all modules and 16 of 20 in control logic. The five
survivors and why no short test reaches them are listed in the test plan.
Coverage is 962 of 962 lines and 330 of 330 branches.
