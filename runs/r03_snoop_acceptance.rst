R03 Bench: snoop acceptance below one a cycle
=============================================

The workload offers a snoop every core cycle. On commit 0a486a0 it printed::

    FIGURE snoop_rate_pct 99

with 8,689 of 8,700 snoops accepted over the window.

Diagnosis
---------

Each cycle in which the snoop pipeline waits leaves a permanent backlog when
snoops arrive every cycle, so after three such waits the 4-entry queue stays
full and ``lnk_snp_ready`` falls. The waits came from the starvation rule. The
four ports' releases shared one round-robin pointer over all banks, so a
release lost four cycles in a row far more often than a snoop collision alone
would cause, and then took its bank from the snoop.

Fix
---

Commit 303c5f0 arbitrates releases per bank with a pointer of its own, counts
only the losses that a snoop caused toward the starvation limit, lets a snoop
bypass the empty queue, and registers the bank results once more before the
``is_`` and ``vw_`` flops (both move by one cycle, so their latencies stay
equal, and the acknowledge moves with them).

.. list-table::
   :header-rows: 1

   * - figure
     - 0a486a0
     - 303c5f0
   * - snoop stalls per 10,000 cycles (unit bench, full load)
     - 12.0
     - 1.0
   * - workload ``snoop_rate_pct``
     - 99
     - 100

Three stalls within one unbroken burst of back-to-back snoops would still cost
an acceptance. This is listed in the design review table.
