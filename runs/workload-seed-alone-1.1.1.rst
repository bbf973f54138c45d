Default workload, one seed a run (workload-seed-alone-1.1.1)
=============================================================

This run measured the bench's default workload (the testbench's own mix: 16 queues in turn,
entries of 256 to 2,048 bytes with no gaps, 30% of the packets a single 256- or 512-byte entry,
ATS 48 and host 380 cycles) on release 1.1.1's RTL, one seed a run, in Verilator at 0.943 ns::

    +test=workload +seed=N +seeds=1 +period_ns=0.943    for N = 1 to 60

with the bench and RTL of commit afa746d, 8 runs side by side. Each run holds its own seed to
line rate, as the default chain does for seed 1.

Result
------

- The chain of seeds 1 to 4 keeps 100.00% each way; run alone, 34 of the 60 seeds miss.
- Every seed keeps 100.00% of the completion lines; the misses are payload beats only.
- The lowest is 97.73% payload (seed 34).

Seeds that miss, payload beats in the 4,096-cycle window:

.. list-table::
   :header-rows: 1

   * - Seed
     - Payload
   * - 2
     - 99.32%
   * - 5
     - 99.19%
   * - 6
     - 99.98%
   * - 7
     - 99.56%
   * - 8
     - 98.80%
   * - 10
     - 99.61%
   * - 12
     - 99.41%
   * - 17
     - 99.22%
   * - 19
     - 99.58%
   * - 20
     - 99.12%
   * - 22
     - 98.12%
   * - 25
     - 99.80%
   * - 27
     - 98.54%
   * - 29
     - 99.71%
   * - 30
     - 99.90%
   * - 31
     - 99.51%
   * - 34
     - 97.73%
   * - 35
     - 99.90%
   * - 37
     - 97.95%
   * - 38
     - 99.41%
   * - 42
     - 99.29%
   * - 43
     - 98.05%
   * - 44
     - 99.90%
   * - 48
     - 97.85%
   * - 49
     - 98.14%
   * - 50
     - 99.32%
   * - 51
     - 99.61%
   * - 52
     - 99.41%
   * - 53
     - 99.71%
   * - 54
     - 99.51%
   * - 55
     - 99.71%
   * - 57
     - 99.90%
   * - 58
     - 99.32%
   * - 59
     - 98.24%

The run measured the figures only and traced no cause.
