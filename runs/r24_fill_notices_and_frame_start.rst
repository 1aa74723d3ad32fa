R24 Fill notices from the pin register, frames from the third word, and the layouts that followed
=================================================================================================

Two more cases of the causes of record R23 broke the fill-to-FIFO bound on an
idle port, each with a failing case from legal input at the pins. In the first,
a head line's fill on a free payload bank waited behind older held fills of its
own port. In the second, two fresh sends, or a head fill and another port's
fresh send, met on one payload bank and one head line lost a cycle that the
Fill to MAC path did not have. Both are mended (commits fe42536 and f609994),
and the partition and the top were laid out again on the mended RTL.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - defect
     - cause
     - mend
   * - A head fill on a free bank waits one cycle for each older held fill
       of its own port
     - A partition took one fill notice per cycle, and the notice came with
       the write, so the fill on the pins was written beside a held fill only
       when their ports differed
     - Every fill is noticed from the pin register in the cycle after it is on
       the pins, written or held. The send unit marks, when it accepts a
       request, the held fills of the request's slot, and the request asks for
       its bank only once their writes have cleared the marks. The fill on the
       pins is written beside the held pick only when no held fill is left on
       its bank, so fills of one bank keep their order, also when a slot is
       used again before its last fill was written
   * - Two fresh sends, or a head fill and a fresh send, meet on one payload
       bank and one head line loses a cycle
     - A bank serves one access per cycle, and neither the head line's fill
       nor its send, nor the second line's send, had a spare core cycle on the
       way to the MAC. The frame started on its fourth FIFO word, the second
       line's last
     - The framer starts a frame of two or more lines on its third FIFO word.
       The second line's high word always follows its low word in the next
       core cycle, so the frame gains a core cycle and the underrun cushion
       loses one. A fill that yields no longer delays its line (first mend)

Removing the mark from the send unit's requests makes latency section 3 send
another line's data (``port 2: frame 879 beat 0 word 0 is 00000551, not data
of line 000000d96885c160``), so the bench reaches the case in which a held
fill is still unwritten when its line's request arrives.

A head line whose send and whose second line's send both lose their bank to
fresh sends of other ports still loses two cycles and misses the bound. It
needs three ports' frames on one bank within a few cycles, and no test has
it. It is open (pending row ``fill_to_fifo_bank_conflict``).

Tests
-----

``latency`` section 8 places each fill in a planned cycle and checks at the
end of each round that every fill was on the pins in its cycle and that the
planned lines shared a bank or did not, so a setup that did not happen fails
the run. The cycle of the head fill steps through the port clock's phases.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - pattern
     - input
     - on the RTL of 959e652 (run B19)
   * - yield
     - Port 2's one-line frame B filled at G, port 0's second line A+1 on
       B's bank at G+5, its head line A on another bank at G+6
     - 3 of 8 frames fail, worst head line 20.587 ns
   * - pair
     - As yield, with two of port 0's fills held when A arrives, each behind
       another port's fresh send
     - 4 of 4 fail, 21.387 ns
   * - sends
     - Second lines A+1 and B+1 filled first, then A at F and B at F+2, with
       A+1 and B on one bank
     - 3 of 8 fail, 20.587 ns
   * - fill
     - The same second lines first, then B at F and A on B's bank at F+5
     - 3 of 8 fail, 20.587 ns

Each pattern also fails alone (9 to 12 errors each). The same rounds with the
meeting fills moved apart pass at 19.667 ns. With the framer's mend alone
(commit fe42536, run B20) the pair pattern still fails::

   BENCH FAIL 36962.367 ns: port 0: frame 1566 sop beat left 16.587 ns after its head fill, over 16.34 ns
   BENCH FAIL 36966.207 ns: port 0: frame 1566 first line's last beat left 0.187 ns after the fill bound of 10 core and 8 port cycles
   BENCH FAIL 36966.207 ns: port 0: frame 1566 first line's last beat left 20.427 ns after its head fill, over 20.20 ns

With both mends (commit 35367d4, run B21) all twelve runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - B17 (e2f7742)
     - B21 (35367d4)
   * - smallest fill-to-MAC margin
     - 560 ps
     - 613 ps
   * - worst head line after its head fill
     - 19.67 ns
     - 19.63 ns
   * - worst ``sop`` after its head fill
     - 15.83 ns
     - 15.79 ns
   * - head-fill frames checked
     - 70
     - 142
   * - latency run cycles
     - 36,225
     - 38,365

The section adds 2,237 cycles to the latency run on the RTL of 959e652 (1.2%
of all twelve runs), and its watchdog was raised from 40 to 45 us.
