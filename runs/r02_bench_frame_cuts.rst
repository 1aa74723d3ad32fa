R02 Bench: frames cut with eop and err
======================================

The first complete bench run on the whole design (``signoff run
signoff/carbon_txe.toml --only design,bench``, RTL at commit 845c044) failed
``test=long_frames`` and ``test=workload``. The MAC monitor reported, among
others::

    port 0 frame 12 (1500 bytes): eop+err at beat 13 of 94, 795.967 ns

No reset and no snoop was involved, so the err beat could only be an underrun.

Diagnosis
---------

Two causes were found from the traces.

- The 8-word port FIFO was too small for its own refill loop. At line rate
  about five words were always in transit (requested, written but not yet
  visible in ``port_clk``, or read but not yet visible in ``core_clk``), so the
  framer saw 3 to 4 words, about 8 ns of data. A payload bank wait of 5 to 6
  cycles emptied it inside a frame. The same shortage made the framer's start
  rule (4 words or the frame's last word) wait 1 to 3 port cycles at most frame
  boundaries.
- Every port took the lowest free slot, so all four ports used the same slot
  numbers at the same time and met on one payload bank. Reads waited up to 12
  cycles behind each other and behind fills.

Fix
---

Commit 4b669ed makes the FIFO 16 words deep (a line is requested while at most
14 words are counted), gives each payload bank its own free-slot search in the
slot pool with the bank taken from the line's set fold, and ends a request's
outstanding count at its low beat.

.. list-table::
   :header-rows: 1

   * - figure
     - 845c044
     - 4b669ed
   * - bench runs passing
     - 8 of 12
     - 12 of 12
   * - workload ``port_rate_pct``
     - 95
     - 98
   * - start-rule gaps per port (workload, ports 1 to 3)
     - about 140
     - 0 to 2

The deeper FIFO costs about 2,100 flops per partition. It also lengthens the
queueing of a line behind earlier words under load, which the review table
keeps open as case C5. The remaining 2 points of port rate are lost on port 1
after aborted frames. An aborted frame leaves the table at one line per two
cycles, and the next frame's lines are still waiting for memory.
