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

The partition laid out again (F11, E22)
---------------------------------------

The framer's mend changes the partition, so it was laid out again from
synthesis with the flow of record R23 at eight threads (``make final-txe_port
abstract-txe_port THREADS=8``, run F11 on commit fe42536's partition RTL).

.. list-table::
   :header-rows: 1

   * - figure
     - F10 (e80ed16)
     - F11 (fe42536)
   * - cells at synthesis (logic)
     - 73,249 (67,055)
     - 73,347 (67,214)
   * - die
     - 147.6 x 144.7 um
     - 147.7 x 144.7 um
   * - core_clk insertion / skew at SS after the clock stage
     - 356.1 / 71.3 ps
     - 351.4 / 74.9 ps
   * - hold buffers
     - 4,117
     - 3,948
   * - global route, setup at SS / hold at FF
     - -24.0 / -9.5 ps
     - -28.4 / -5.8 ps
   * - router markers, last round
     - 0 after round 13
     - 1 after rounds 13, 14 and 15
   * - extracted setup at SS before / after the ECO (E20, E22)
     - -91.9 (333) / +0.3 ps
     - -93.8 (336) / +0.7 ps
   * - extracted hold at FF before / after the ECO
     - -7.9 (45) / -7.3 (9) ps
     - -12.7 (168) / -4.6 (16) ps

The router's markers fell from 69,320 after round 0 to 51 after round 11 and
to one after round 13, where they stayed::

   violation type: Short
   	srcs: net:_017203_ net:VDD
   	bbox = (103.9040, 78.5760) - (104.0080, 78.5820) on Layer M4

Net ``_017203_`` is a scan link from ``u_line_table.g_entry[0].slot[7]_reg``
to ``g_entry[14].slot[6]_reg`` with five logic loads. Routing it again alone on
the ECO database (its wire removed, incremental global route, detailed route
at four threads, a scratch script outside the flow) stopped twice with
``[ERROR DRT-1231] Pin u_dq.g_queue\[6\].entry_line\[27\]_reg/D does not have
access point``, a pin 95 um from the short that no change touched, the same
failure as runs E15 and E21. A second try that removes the wires of that pin's
cell and routes again printed the same error in its first attempt and was
stopped, since each attempt repeats the pin access of the whole partition
(about ten minutes) and the nets of a flop include its scan enable. The short
is open. ``runs/txe_port_final.png`` is F11's GDS.

Sign-off run S38 (``signoff run signoff/txe_port.toml -j 4 --record`` on F11's
files) gives SIGNOFF FAIL with 20 checks passing::

   FAIL  routing      4 of 6 items passed, 2719 s
           fail shorts: 1 shorts: VDD to _017203_ on M4 at 103.956 78.579 um
   FAIL  lvs          6 of 7 items passed, 268 s
           fail shorts: 1 shorts: VDD to _017203_
   FAIL  electrical   13 of 14 items passed, 1412 s
           fail pending/*: nothing fails under the pending row txe_port:electrical: remove the row
   OPEN  slack        26 of 30 items passed, 1417 s
           fail hold/func/FF: -0.004605 ns (at least 0), u_line_table.head_line_q[11]_reg/QN to u_line_table.g_entry[1].line[17]_reg/SI; 16 of 38875 endpoints miss
   OPEN  clocks       14 of 16 items passed, 2123 s
           fail slew/func/TT: 90.012 ps (at most 60), ev_abort_reg/CLK; 24 of 17751 pins over
   OPEN  mutants      1 of 2 items passed, 4147 s
           fail all: 83.333 % (at least 85), 25 of 30 caught

The data slew of F10 (361.9 ps on one spread net) is gone, so the electrical
row was removed. The mutant draw is the same as S36's, with the same general
survivors (0, 11, 14, 19 and 28) and control survivors 91 to 93. Size (67,214
cells), drc, ir (0.20% on VDD, 0.18% on VSS), power (23.96 mW), equiv, rtl,
gatesim on the synthesized and final netlists, crossings and coverage (98.9%
of lines, 99.4% of branches) pass. The project's checks on F11's files (run
K25) pass utilization (58.0% at the start, 67.1% final), cell mix (SLVT 0.3%
of 83,349 cells, hold buffers 2.05% of cell area) and the clock check
(core_clk 407.7 / 241.2 ps insertion and 88.5 / 61.5 ps skew at SS / FF).

The top on the mended RTL (TV4, TF15, TF16)
-------------------------------------------

Scratch run TV4 placed the top of commit f609994 on views written from F11's
clock-stage database (``flow/abstract.tcl`` on a copy of ``5_cts.odb``), in a
separate folder. It met setup after placement (+4.6 ps) and read -119.1 ps
after its clock stage, from the pin register's valid to a held fill's clock
gate enable::

   70.35  573.84 ^ u_payload.pin_valid_reg/QN (SDFHx1_ASAP7_75t_L)
   ...
   30.09  716.21 v fanout43843/Y (BUFx24_ASAP7_75t_SL)
  543.25 1259.46 v u_payload.g_held[6].u_entry_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)

With the write data selects kept per row, each held fill's low half sits by
the north payload row and its high half by the south row, and the one gate of
the entry, its copies and its enable spanned both. Commit b3c0120 gives each
half its own gate and enable flop. TV4's global route was still in its extra
overflow rounds after 37 and was stopped.

Run TF15 placed the top of commit b3c0120 on F11's final views (separate
folder, eight threads, through global route).

.. list-table::
   :header-rows: 1

   * - figure
     - TF13 (e2f7742, F10's views)
     - TF15 (b3c0120, F11's views)
   * - cells at synthesis (logic)
     - 56,494 (51,380)
     - 56,495 (51,339)
   * - setup at SS after placement
     - +10.4 ps
     - +10.3 ps
   * - setup at SS after the clock stage
     - -23.6 ps (9)
     - -62.0 ps (6)
   * - hold at FF after the clock stage
     - not recorded
     - -104.7 ps (154)
   * - global route overflow
     - 0 after 13 extra rounds
     - 0 after 13 extra rounds
   * - setup at SS at global route
     - -351.1 ps
     - -266.6 ps
   * - hold at FF at global route
     - -83.8 ps
     - -110.7 ps

After the clock stage the worst setup path ran from the send unit's held-fill
marks through their reduction and the bank grant to a payload macro's
address (300 ps of wire), which commit 56b1a43 shortens by keeping the head's
reduction in a flop. The worst hold path is a scan link between two held-fill
flops whose capturing gate drives its load through a slew buffer and a wire
buffer (-104.7 ps at FF). At global route the worst setup path runs from
``u_payload.pick[3]_reg`` through placement buffers (236 ps), the held fills'
multiplexer and a per-bank multiplexer whose output wire to
``g_bank[3].u_low``'s ``wd_in`` takes 362 ps. The placement shows why::

   held low flops: 2048 at x 10-84 (mean 42), y 428-520 (mean 481)
   held high flops: 2048 at x 19-91 (mean 51), y 13-171 (mean 117)
   pick regs: 8 at x 86-92 (mean 90), y 202-216 (mean 209)
   pick_select_high regs: 8 at x 73-91 (mean 82), y 144-207 (mean 173)
   macro u_payload.g_bank[3].u_low.u_macro 138,523-171,607

Synthesis had merged the low row's copy of the pick into the pick, which the
held-fill control keeps in the middle of the die, 270 um from the low halves.
Commit e775112 keeps the pick's register block as well, so the copy stands by
its row. The per-bank multiplexer of a far bank still drives its macro across
the row.

Run TF16 placed the top of commit e775112 the same way. It read -21.5 ps after
placement and -50.6 ps on 15 endpoints after its clock stage, both from
``u_send.head_blocked[0]_reg`` through the bank grant and the read row to a
payload macro's address, with 275 ps of wire to ``g_bank[2].u_low``. FF hold
after the clock stage was -10.0 ps (30), against -104.7 ps in TF15. Its global
route was still in its extra overflow rounds after 28 and was stopped there,
so the write data path at global route is not known for this commit.

Both paths end at a payload macro in the cycle of their decision: the grant
in the send unit in the middle of the die, and the held fills' pick by the
west end of the rows, each 250 um or more from the far macros. The payload
write no longer has to follow the pins by one cycle, since a fill is noticed
from the pin register whether it is written or not, so a write data register
beside each macro is possible. The read grant would need a stage of its own
without spending the head line's spare cycle. Neither has been tried.
