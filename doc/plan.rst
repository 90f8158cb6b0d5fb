.. ============================================================================
.. plan.rst : Sanukite-PUSCH specification, floorplan and clocking
.. ============================================================================

==============================
Sanukite-PUSCH Specification
==============================

1 Design
========

Sanukite-PUSCH receives NR msg3 PUSCH (CP-OFDM, intra-slot frequency hopping,
1 to 16 slot repetitions) on eight cell carriers of four receive branches
each. `pusch_top` extracts the granted PRBs from eight RE streams, holds the
grant tables behind APB3 and merges finished LLRs onto one 64-bit
AXI4-Stream to the uplink decoder. Eight copies of the hardened partition
`pusch_carrier` do the signal processing, one per carrier. Ports and registers
are given in the Sanukite-PUSCH ports and registers document.

The design is built in ASAP7 and signed off at SS, 0.63 V, 100 C with 5% OCV,
with hold also at FF. The clock `clk` runs at 1.125 GHz (889 ps).

The RTL was frozen at commit f264c8d, and both levels were signed off on
it. A later RTL change needs a reason from a sign-off or check report, a
review finding or a failing test, and that reason is recorded with it in the
design review. Two such changes have been made since, for findings F1 and F2
of the design review (sections 4.1, 4.3 and 4.5).

2 Supported grants
==================

Every msg3 grant in the following table is supported. Values outside it give
undefined LLRs. A parameter set whose interleaver rows would run too close
together in the circular buffer is refused at the swap (section 4.5),
because such rows would wait on each other's words for ever.

=======================  ===============================================
Parameter                Range
=======================  ===============================================
PRBs (nprb)              1 to 6, one range for each hop
Modulation               QPSK (MCS 0 to 9) or 16QAM (MCS 10 to 15)
Allocation               first symbol S and length L with S + L at most 14
DMRS                     type 1, port 0, single symbol, 1 or 2 symbols a hop
Hopping                  intra-slot, hop 1 is the first floor(L/2) symbols
Repetitions              1 to 16, RV sequence 0, 2, 3, 1
LDPC                     base graph 2, one code block, Ncb = 50 Zc
=======================  ===============================================

The DMRS symbols are programmed as a mask (register DMRS). For a 14-symbol
mapping type A allocation with the first DMRS in symbol 2 and an additional
position (TS 38.214 section 6.2.2 sets pos1 for msg3 with hopping), the DMRS
symbols are 2, 6, 7 and 11 (TS 38.211, section 6.4.1.1.3), so six PRBs carry
720 data REs. DMRS symbols carry no data, because msg3 leaves both CDM groups
free of data.

3 Signal processing
===================

All arithmetic is on two's complement integers. `x >> n` is an arithmetic
shift (floor), `sat_w(x)` clamps to the signed w-bit range, and
`clamp127(x)` clamps to -127 to 127. The reference model implements this
section exactly.

3.1 Gold sequence
-----------------

c(n) is the length-31 Gold sequence of TS 38.211, section 5.2.1, with
Nc = 1600, x1 started at 1 and x2 at c_init.

3.2 Extraction and RE buffer
----------------------------

In each allocated symbol l (S to S + L - 1) the extractor forwards the REs
with grid index 12 P_h to 12 (P_h + nprb) - 1, where P_h is the start PRB of
the symbol's hop. Hop 0 is the first floor(L/2) allocated symbols and hop 1
the rest. P_0 = P1, and P_1 = P2 with hopping on and P1 with hopping off
(the two hops are still estimated apart). An nprb of 0 is taken as 1 and 7
as 6. The partition writes RE s of symbol l (s = 0 to
12 nprb - 1) to RE-buffer word 72 l + s. Macro q holds words 256 q to
256 q + 255.

3.3 DMRS least-squares estimate and smoothing
---------------------------------------------

For DMRS symbol l of hop h the pilot on subcarrier s = 2m' (m' = 0 to
6 nprb - 1) uses sequence index m = 6 P_h + m' with

    c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31

where n_s is the slot number of the repetition (register SLOT) and N_ID the
DMRS identity. The pilot sign pair is a = 1 - 2 c(2m), b = 1 - 2 c(2m+1).
For each branch, with y = (yI, yQ) the RE:

    hI = a yI + b yQ
    hQ = a yQ - b yI

For each PRB p and branch, P is the sum of hI (and of hQ) over the six pilots
of the PRB in every DMRS symbol of the hop. With d = 0 for one DMRS symbol
and d = 1 for two, the PRB estimate is

    E = sat12((P * 683) >> (17 + d))

msg3 leaves both CDM groups free of data, so the DMRS is sent 3 dB above the
data (TS 38.214, section 6.2.2). E is then the channel seen by a unit-power
data RE divided by 16, which keeps four guard bits below the 16-bit bundle
entry, so that sixteen repetitions add without overflow. Every subcarrier of
the PRB takes E (the estimate is flat within a PRB). Each hop must hold one
or two DMRS symbols.

3.4 Phase tracker and bundle
----------------------------

The bundle store holds, for each hop h and subcarrier s, the bundle
B[h][s] (four branches, 16-bit I and Q), and the partition holds the joined
repetition count r[h] (0 to 16) and the tracker state for the bundle.

Angles are 16-bit, with pi = 32768. CORDIC vectoring of (X, Y) first
normalizes: with n the bit length of max(\|X\|, \|Y\|), both are shifted right
by max(0, n - 15). Then, with z = 0:

- if x < 0 and y >= 0: (x, y, z) = (y, -x, 16384)
- if x < 0 and y < 0: (x, y, z) = (-y, x, -16384)
- for i = 0 to 13: if y >= 0, (x, y, z) = (x + (y >> i), y - (x >> i), z + A[i]),
  else (x - (y >> i), y + (x >> i), z - A[i])

with A[i] = round(atan(2^-i) 32768 / pi), i.e. 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1. The angle is z.

The unit phasor of angle phi is CORDIC rotation from (x, y) = (9949, 0) and
z = phi, with first (x, y, z) = (0, 9949, z - 16384) if z > 16384 and
(0, -9949, z + 16384) if z < -16384, then for i = 0 to 13: if z >= 0,
(x, y, z) = (x - (y >> i), y + (x >> i), z - A[i]), else
(x + (y >> i), y - (x >> i), z + A[i]). (cp, sp) = (x, y).

For each hop estimate, in this order:

1. Slope: S = sum over p = 0 to nprb - 2 and over branches of
   E[p+1] conj(E[p]); the slope is the CORDIC angle of S (0 for one PRB).
2. Common phase, if r[h] > 0: C = sum over p and branches of
   E[p] conj(B[h][12 p]); phi is its CORDIC angle. If r[h] = 0, phi = 0.
3. Restart: if r[h] > 0, the tracker is settled and \|phi\| > THR_PHASE, the
   bundle restarts: B[h][s] = E for every s, r[h] = 1, and RESTARTS counts up.
4. Otherwise the bundle is derotated and the repetition joins:
   B' = ((BI cp - BQ sp) >> 14, (BI sp + BQ cp) >> 14), then
   B[h][s] = sat16(B' + E), r[h] = min(r[h] + 1, 16).
   With r[h] = 0 before, B[h][s] = E.
5. Settling: if the hop has a previous slope in this bundle and
   \|slope - previous\| <= THR_SETTLE (16-bit angle difference), the tracker
   is settled. The slope becomes the previous slope of the hop.

Angles wrap to 16 bits (pi reads as -32768), THR_PHASE and THR_SETTLE are
unsigned, and the settled flag stays set until the next bundle. A new bundle
clears r, the previous slopes and the settled flag. A restart
clears neither the previous slopes nor the settled flag, and never restarts
the LLR combining.

3.5 MMSE scale
--------------

For each hop and subcarrier, after the bundle update, with sigma2 the noise
variance register and r = r[h]:

    Sb = sum over branches of (BI^2 + BQ^2)
    D  = Sb + r^2 sigma2

If D = 0 the scale word is 0. Otherwise, with n the bit length of D,
e = n - 12 (signed), Dn = D >> e (or D << -e) in 2048 to 4095,

    recip = floor(2^24 / Dn)
    thr   = min(4095, (((Sb >> 10) * recip * 2590) >> (14 + e)))

The scale word holds recip in bits 13 to 0, e in bits 19 to 14 (signed)
and thr in bits 31 to 20. thr is the 16QAM decision level 2 / sqrt(10)
scaled by the MMSE bias Sb / D.

3.6 MMSE combining
------------------

For data RE y on subcarrier s of hop h, with B = B[h][s] as stored when the
hop's repetition joined:

    zI = sum over branches of (BI yI + BQ yQ)
    zQ = sum over branches of (BI yQ - BQ yI)
    a  = z >> 12                             (both parts)
    m  = r * recip
    x  = sat16((a * m) >> (4 + e))           (left shift if 4 + e < 0)

With E at 1/16 of the channel, a noise-free RE gives x = 4096 times the
transmitted unit-power point scaled by the MMSE bias Sb / D. The noise
variance sigma2 is therefore given in the units of E, that is the noise
variance of one RE and branch divided by 256.

3.7 Demapping, descrambling and soft combining
----------------------------------------------

For data RE j of the repetition (symbol-major, subcarrier-minor over the
data symbols of both hops, j = 0 to C - 1, C = 12 nprb times the number of
data symbols):

- QPSK: v0 = xI, v1 = xQ.
- 16QAM: v0 = xI, v1 = xQ, v2 = thr - \|xI\|, v3 = thr - \|xQ\|.

L_i = clamp127((v_i G) >> 12) with G the LLR gain. The bit index is
n = Qm j + i, and L_i is negated where c(n) = 1 for c_init = RNTI 2^15 + n_ID
(TS 38.211, section 6.3.1.1). The bit interleaver of TS 38.212, section
5.4.2.2 puts the bit at rate-matching index k = i C + j.

k maps to a circular-buffer position with Ncb = 50 Zc, the filler range
[FS, FS + F) and k0 = (0, 25, 43, 13)[rep mod 4] Zc for repetition rep of
the bundle (RV 0, 2, 3, 1 for base graph 2; TS 38.212, section 5.4.2.1): with Nv = Ncb - F,
v0 = k0 if k0 < FS else k0 - F, v = (v0 + k) mod Nv, p = v if v < FS else
v + F.

The LLR store holds positions 0 to 4095. If p < 4096, store[p] =
clamp127(store[p] + L) in order of n. Otherwise the LLR is counted in
LLR_DROPPED and not stored.

3.8 Readout
-----------

After the bundle's last repetition, the packet carries positions 0 to
min(Ncb, 4096) - 1 in order. Filler positions read +127. The LLR link
carries two positions a beat and the AXI4-Stream eight, the last beat padded
with zeros, TLAST on it and TID the carrier. Each word is cleared behind the
read, so the next bundle adds onto zeros.

4 Partition operation
=====================

4.1 Parameter sets and bundles
------------------------------

The partition holds a shadow set and two active sets. An RE with `re_swap`
copies the shadow set into a free active set and starts a bundle on it. A
bundle takes set 0 when both sets are free. The set index travels with each
hop's work from ingest to the readout, and the set is released after the
bundle's readout (section 4.3). A swap that finds no free set is refused:
SWAP_REFUSED is set, finished bundles and their readouts are untouched, an
open bundle that still expects repetitions is dropped as at any swap, and
every RE is discarded until a later `re_swap` is accepted.

A slot marker without `re_swap` is the next repetition of the current
bundle. The bundle ends after its programmed number of repetitions, and
slots beyond that are discarded until the next accepted swap. A swap while
the current bundle still expects repetitions drops that bundle
(BUNDLE_DROPPED) and frees its set. Repetitions of 0 count as 1 and above
16 as 16. RESTARTS clears when a new bundle starts, and the finished count
counts readouts with output only.

The partition counts repetitions by its own GRANT register, and the top
forwards slots by its grant table, so the two counts can disagree. The
partition never delivers a packet that combines a number of repetitions
other than its own count, and it never stalls on such a mismatch:

- With the grant table's count below the partition's, the bundle waits for
  slots that are not forwarded. Its set stays busy (STATUS bit 9 or 10) and
  no packet appears. The next accepted swap drops the bundle: BUNDLE_DROPPED
  is set, the dropped count in COUNTS rises by one, and the bundle's LLRs are
  cleared by a readout without output. When no other readout is queued,
  its set is free again within min(Ncb, 4096) / 8 + 5 cycles of the swap RE
  if the other set combines no RE meanwhile, and within the bounds given
  below otherwise. A hop estimate of the dropped bundle that is still
  running at the swap RE holds the set until 4 cycles after it ends. The
  new bundle runs on the other set and is not affected.
- With the grant table's count above the partition's, the packet follows
  the partition's last repetition, and the later slots are discarded. In
  release 1.0 this leaves no flag and no count. From release 1.1 each
  discarded slot sets SLOT_DISCARDED (STATUS bit 3, sticky, cleared by
  writing 1 to bit 3) and counts in DISCARDED_SLOTS (register 21, bits 7
  to 0, wrapping), as does a repetition's slot of a dropped bundle or of a
  set refused at its swap (Sanukite-PUSCH Ports and Registers, section
  4.1). The top holds the next commit until its own count is used up.

A bundle left waiting in the first case holds its set until the next swap,
so a carrier that receives no further grant keeps one set busy.

The release time follows from the bank access of the LLR store (section
4.3). The clear starts 4 cycles after the swap RE and asks for one word a
cycle, and the busy bit falls one cycle after the last word. A bank serves
the rows' write-backs and prefetch reads before the clear, so the clear
loses every cycle in which the bank of its next word is taken. A row writes
its current word in every slot of the frame in which it has taken an LLR.
With the four rows of a 16QAM set and an RE at least every 4 cycles, a
current word is then written in every cycle. Where C is a multiple of 16
(every grant of section 2 with 12 data symbols, for one), all four rows
hold words of the same bank for the 8 REs that a word lasts. The clear
gets the other bank only after the rows change word and their finished
writes and prefetch reads there are done, and its next word is again in
the rows' bank. It therefore clears one word for each word change of the
rows, which is one word in 16 cycles at one RE every two cycles and one in
32 cycles at one RE every four cycles. A combiner read that meets an ingest
write on its RE-buffer macro moves (section 4.2), so a burst read from the
macro that the ingest is writing runs at one RE every four cycles, and the
bounds below take that rate. The first row start check keeps the rows
behind the clear, and both advance one word for every 8 REs, so the check
never slows the rows.

The following table gives the release time from the swap RE with
W = min(Ncb, 4096) / 8 words to clear.

==============================================  ======================  ============  ===============
Other set during the clear                      Release within          Ncb >= 4096   Under section 6
==============================================  ======================  ============  ===============
No RE combined                                  W + 5                   517           reachable
N REs in one burst                              W + 21 + 31 ceil(N/8)   --            reachable
Combining throughout, one RE every 2 cycles     16 W + 13               8,205         unreachable
Combining throughout, one RE every 4 cycles     32 W + 13               16,397        unreachable
==============================================  ======================  ============  ===============

The burst term counts 31 lost cycles for each word change of the rows and 16
for the prefetch reads before the first RE and the write-backs after the
last. A burst that keeps one RE every two cycles loses 15 cycles a word
change instead. In run 77 a load of four PRBs whose 48 data REs of hop 0
share their RE-buffer macro with the ingest of the next symbol left the set
free 662 cycles after the swap RE, within the row's 719. A QPSK set, or one
whose rows lie in both banks, leaves the clear free cycles within every
frame and stays well below these figures. The combining-throughout rows hold
for any traffic and remain the bound outside section 6. Traffic within
section 6 cannot reach them, because it gives the other set at most 864 REs
to combine in a slot of at least 3,696 cycles, never a stream of REs through
the whole clear.

The dropped set is needed again by the next swap on the carrier. Its release
is therefore measured from the dropping slot's marker, the cycle in which
the marker's beat is at the top's west pins, to the cycle in which the busy
bit falls. The shortest time from that marker to the next swap RE that
section 6 allows is one 11-PRB slot at one RE every two cycles, 3,696
cycles, whatever S and P1 the dropping slot has. Less the 6-cycle ingest
bound of section 4.4, the set must be free within a window of 3,690 cycles
of the marker. The swap RE of the dropping slot comes 2 (132 S + 12 P1)
cycles after the marker on that grid and reaches the partition 2 cycles
later. A hop estimate of the dropped bundle ends within two estimates of
the marker (section 6), well inside the window.

The load on the clear is the new bundle on the other set. Before the next
swap it gets at most one repetition, because each further repetition puts
the next swap one slot later and adds 3,696 cycles to the window against at
most 12 x 295 = 3,540 to the bound. One repetition holds at most 864 data
REs, because a grant has at most six PRBs and the DMRS takes at least one
symbol in each hop, which leaves at most 12 of the 14 symbols for data. The
grid is wider than the grant, so the data REs of a symbol arrive in one
burst of at most 72 REs, which costs 16 + 31 x 9 = 295 cycles. The first RE
is combined only after a DMRS symbol and its estimate (section 4.2). Data
that wait for the estimate are combined in one longer burst, which costs no
more than a burst for each of its symbols. For a load bundle that starts
with the slot (S = 0) this gives 517 + 12 x 295 = 4,057 cycles from the swap
RE. At P1 = 5, the last start of six PRBs on the 11-PRB grid, that is
120 + 2 + 4,057 = 4,179 cycles from the marker. A later start moves the swap
RE by 264 cycles a symbol and removes a burst of at most 295 cycles, so the
bound falls by 31 cycles a symbol to 3,869 at S = 10.

The latest swap RE comes with S = 11, L = 3 and one PRB at P1 = 10, 3,144
cycles after the marker, because a later start leaves two symbols, both
DMRS, and no data RE. The clear alone then ends 3,144 + 2 + 517 = 3,663
cycles after the marker, and the one burst of 12 data REs adds 16 + 31 x 2
for 3,741 cycles. At S = 11 the bound is 3,741 to 3,838 cycles for one to
six PRBs at their last P1.

The following table gives the swap RE and the bound in cycles from the
marker, and the margin to the window of 3,690 cycles.

===================================  =======  =======  ======
Load bundle                          Swap RE  Bound    Margin
===================================  =======  =======  ======
S = 0, six PRBs at P1 = 5            120      4,179    -489
S = 10, six PRBs at P1 = 5           2,760    3,869    -179
S = 11, L = 3, one PRB at P1 = 10    3,144    3,741    -51
===================================  =======  =======  ======

No bound of the table holds the window, so the release within the window
rests on measurement alone and is an open weakness of the specification.
In run 29 a load bundle that starts with the slot freed the set at most 874
cycles after the marker in the checked cases and 999 in a sweep of one to
six PRBs. In run 77, on the RTL of release 1.3, a sweep of late allocations
from S = 8 to 11 freed it at most 3,689 cycles after the marker, 1 inside
the window, at S = 11, L = 3, one PRB at P1 = 10 with hop 1 lower in the
band (P2 = 4 to 8), 16QAM and DMRS symbols 11 and 12, and every next swap
was accepted. The RTL of release 1.2 gave the same figures. The project's
checks (`make check-set-release-shapes` and
`check-set-release-shapes-netlist`) hold the late allocation of run 29
(P2 = 0, DMRS symbols 11 and 13, 3,683 cycles) at the window and the other
shapes at 2,451 cycles from the marker.

A swap that comes while the dropped set is still being cleared, and the
other set is still busy, finds no free set and is refused as above.

4.2 Hop schedule
----------------

A hop's data wait in the RE buffer until the hop's last DMRS symbol is
written. The estimator then reads the hop's DMRS REs, the tracker updates
the hop's bundle entries, the scale unit writes the hop's 12 nprb scales, and the
combiner reads the hop's data REs in address order. The estimator of a hop
may run while the combiner works through the previous hop, and it does not
write a hop's bundle or scale entries before the combiner has finished that
hop of the previous repetition.

The single-port bundle and scale macros alternate between the combiner (even
cycles) and the estimator, tracker and scale unit (odd cycles). On the RE
buffer the ingest write has priority and is never delayed, then the
combiner's read, then the estimator's, one read a cycle. A combiner read
whose RE macro is busy moves to the next free cycle, and its bundle and
scale reads move with it. The 12-cycle bound counts from the RE read.

If the ingest of a slot reaches an RE-buffer word that the previous slot has
not yet released, the previous slot's bundle is dropped. A word counts as
released once it lies below the combiner's next read address in that slot,
and no word of a slot counts as released before the combiner starts on it.
Only the previous slot's bundle is dropped, and a new bundle that overtakes
it goes on. When a BUNDLE_DROPPED is set, its set is released after any LLRs already in the
store are cleared by a readout without output, and the partition discards
REs until the next accepted swap. A drop that reaches a bundle whose
readout has started is ignored, and its packet completes.

4.3 LLR store and readout
-------------------------

The LLR store is two 256x64 banks. Word w (eight positions 8w to 8w + 7,
position 8w + m in bits 8m + 7 to 8m) is in bank w mod 2 at address w / 2.
A repetition ends when the sequencer passes its last hop, at the hop's last
data RE or, for a hop without data, once the hop is estimated. The readout
starts when the bundle's last repetition has ended and every LLR of it is
in a bank, and a set with C = 0 reads out as soon as its last repetition
ends. The readout delivers the packet of section 3.8 and writes zero to
each word behind the read. A clear pass of all 512 words runs after reset.

Readouts run in the order in which bundles finish, and a set is released
once its last beat is accepted, its last word cleared and no slot of its
bundle is left in the sequencer or the estimator. LLR_DROPPED is
updated at the end of each readout with output. Each bank serves, in order
of priority, the rows' write-backs, the rows' prefetch reads (lowest row
first) and then the readout.

The first repetition of a bundle reads a word only after the readout (or the
clear pass) has passed it, so a readout that meets the next bundle holds the
combiner back word by word. If that wait outlasts the RE buffer, the new
bundle is dropped as in section 4.2.

The LLR unit computes the row start positions of each set's next repetition
in the background, with the two sets taking turns. A set takes 8 or 9 cycles
for every grant of section 2 and at most 22 for any field values. A copy
into a set, the end of a repetition and a drop mark the set's positions
stale, and the first RE of a repetition is not issued before the positions of
both sets are current (or the set is queued for a readout). The estimate of a hop normally hides this wait. It
shows only where the first hop of a bundle holds data but no DMRS symbol, so
that the combiner could start a few cycles after the copy. Such a grant is
outside section 2 and gives undefined LLRs, but it no longer starts on stale
positions or stalls the rows.

4.4 Latency bounds
------------------

Two bounds hold for every RE and LLR and are checked by testbench
assertions:

- West pin to RE-buffer write: at most 6 cycles, from the edge that
  samples the beat at the top's input register to the edge at which the
  RE-buffer macro samples the write.

The following table gives the ingest pipeline edge by edge. Every stream
pin lands in a register with nothing in front, because the 356 ps input
budget leaves no room for the grant decision in the first cycle.

====  ==============================================================
Edge  Stage
====  ==============================================================
1     Extractor input register (every pin bit, no logic in front)
2     Grant, spacing check and markers decided, first link beat launched
3     First beat in the partition's link register
4     Second beat in the link register
5     RE-buffer write, never delayed
6     Spare
====  ==============================================================

- RE-buffer read to LLR written back: at most 12 cycles, from the edge at
  which the RE-buffer macro samples the read address to the edge at which an
  LLR bank samples the write that holds each of the RE's LLRs.

The LLR unit keeps, for each interleaver row, a current word register, a
finished word register and a prefetch register. Row r writes back in cycle r
of a repeating four-cycle frame, the current word and any finished word
together, one per bank. The next RE read is held where a word change would
put both words in one bank. A prefetch waits while another row holds the
word (neighbouring rows share the word at their boundary when C is small),
and the next RE read is also held until every row that enters a new word
with that RE has its prefetch. The model sweep of every msg3 grant up to six
PRBs (`make sweep`) holds the schedule to these rules.

4.5 Parameter check at the swap
-------------------------------

Interleaver row r of a repetition starts at v = v0 + r C (mod Nv) and all
rows advance one position an RE, so rows r and r + k stay d_k = k C mod Nv
positions apart for the whole repetition. Rows a word or less apart share the
word that the row behind needs next, and each waits on the other. In the
partition's own simulation of QPSK and 16QAM sets of five PRBs (C = 600),
rows 8 positions apart or less in either direction stalled or lost a
prefetched word, and rows 9 or more apart gave the model's packet. The
refusal limit is set at 12, which every grant of section 2 clears (the
closest are one-PRB grants with one data symbol, C = 12).

The partition checks the shadow set before every swap. With the fields as
the registers hold them:

- nprb is taken as 1 for 0 and as 6 for 7, and the data symbols are the
  symbols l with S <= l < S + L (l from 0 to 13) that are not in the DMRS
  mask
- C = 12 nprb times the number of data symbols
- Nv = 50 Zc - F, taken as 1 where it is 0 or less
- the set fails if C > 0 and either Nv < 24 or, for some k from 1 to Qm - 1,
  d_k < 12 or Nv - d_k < 12

A set with C = 0 passes. A write to GRANT, DMRS, LDPC or FILLER restarts the
check, which ends at most 21 cycles after the write for any set with Nv of
320 or more (every grant of section 2) and at most 140 cycles in general.
A swap that arrives before the check has ended is treated as a failed set.

A swap whose set fails is refused in the way of a swap that finds no free
set. A swap that finds no free set counts as a refused swap only, whatever
its set. The following table gives the outcome of a refused set.

==========================  ====================================================
Item                        Outcome
==========================  ====================================================
Active sets                 not copied, no set becomes busy
STATUS bit 2, SET_REFUSED   set, sticky, cleared by writing 1 to bit 2
REFUSED_SETS (register 20)  bits 7 to 0 count refused sets, wrapping from 255 to 0,
                            cleared only by a clk-domain reset
SWAP_REFUSED, COUNTS        unchanged by the refusal itself
Open bundle                 dropped as at any swap (section 4.1)
REs of the slot and later   discarded until a later swap is accepted
DISCARDED_SLOTS             from release 1.1, counts each later repetition slot of
                            the refused grant (section 4.1)
LLR output                  no packet for the refused set
==========================  ====================================================

The top does not see the refusal. Its grant table takes the grant as usual,
so ACTIVE and ACTIVE_ALC count the refused grant's slots down, and the
partition discards them. The next commit after the grant's last slot is
accepted as usual when its set passes.

5 Resets
========

`rst_n` resets the clk domain and `presetn` the pclk domain. Each passes
through a two-flop synchronizer in every domain that uses it, as data, so
that both assertion and release are synchronous to that domain, and the
logic behind it uses the synchronized reset synchronously. The top
distributes the clk-domain reset to the partitions through one more
register.

Both clocks must run during a reset. The minimum length of each reset is 40
ns (four pclk cycles), which covers two synchronizer stages in pclk, the
bridge handshake and the partition's reset register.

Inside a partition the RE-link and register-bus input registers take the
port reset directly and the rest one cycle later, so a transfer in the
first cycle after the reset ends is accepted.

A clk-domain reset alone completes every APB access with PSLVERR until the
clk domain is out of reset, drops all REs and LLRs in flight, and runs the
clear pass afterwards. A pclk-domain reset alone resets both halves of the
APB bridge (the clk half through its own synchronizer of `presetn`), and
the clk domain goes on processing on its active grant tables. No port
accepts a transfer while the logic behind it is in reset: REs arriving
during a clk-domain reset are dropped, and an APB access during a pclk-domain
reset is not seen.

6 Sustained rate
================

The following conditions hold the rate of one granted RE every two cycles
on every carrier at once.

==========================  ==================================================================
Condition                   Value
==========================  ==================================================================
RE stream beat spacing      at least 2 cycles between beats of one stream (front end's duty)
RE link                     two 64-bit beats an RE, on consecutive cycles
Combiner issue              one RE every 2 cycles, in address order within a hop
LLR banks                   one write a cycle in the four-cycle frame, reads in the other bank
AXI4-Stream                 at most 8 LLRs a cycle for all carriers together
Bundle-to-bundle gap        the readout of a bundle must end before the ingest of the slot
                            after the next bundle's first slot reaches a word that the first
                            repetition has not combined
Free set at every swap      12 + 4 C + c W + max(o_late, 1320) - o_early <= T for bundles of
                            one repetition back to back on a carrier (below)
==========================  ==================================================================

The estimate of a hop must be in the bundle store before the combiner can
start the hop, and the combiner must pass each RE-buffer word before the
next slot's ingest reaches it. The estimator takes about 180 cycles a hop at
one PRB and 540 to 660 at six (measured in the partition's own simulation,
see the runs record of the first integration). The carrier grid must
therefore carry at least 11 PRBs, the smallest NR carrier at 30 kHz, so that
a slot lasts at least 3,696 cycles. A grid exactly as wide as a one- or
two-PRB grant is too short, and back-to-back repetitions are then dropped.

A readout delivers min(Ncb, 4096) LLRs, two a cycle on the LLR link. The
merge serves the carriers round robin beat by beat, so with all eight
carriers reading out at once each gets one 64-bit beat in eight cycles and a
readout of 4096 LLRs takes 4096 cycles. The sum over carriers of
min(Ncb, 4096) / 8 beats per slot must therefore stay below the slot's
length in cycles, or the later bundles wait and can be dropped (section
4.3). The decoder's handoff at slot end relies on the 12-cycle bound of
section 4.4.

The sum is necessary but not sufficient for the swaps. A bundle holds its
set until its readout ends, and a partition reads out one bundle at a time,
so a swap finds a free set once the readout of the bundle two before it on
the carrier has ended. For bundles of one repetition back to back on a
carrier, no swap is refused for want of a set if every bundle meets

    12 + 4 C + c W + max(o_late, 1320) - o_early <= T

with T the slot length in cycles, C the bundle's data REs,
W = min(Ncb, 4096) / 8, o_early and o_late the earliest and latest swap RE
of the carrier's bundles in cycles from their markers (2 (132 S + 12 P1) on
an 11-PRB grid), and c the cycles that a readout beat takes, which is
max(4, m) with m carriers reading out at once and 32 where the carrier's
next bundle is 16QAM with C a multiple of 16. Each free slot between two
bundles adds T to the right-hand side. Solved for W, the condition gives
the largest W that is served.

The terms follow from the timing above, bundle by bundle. The readout of
the previous bundle ends by the next bundle's swap RE, at most o_late after
this bundle's slot ends, and holds this bundle's combiner at most until
then (section 4.3). The last hop is estimated within two estimates of at
most 660 cycles after the slot ends, the combiner reads the C data REs at
one every four cycles at worst (section 4.2), and the readout starts 12
cycles after the last read (section 4.4). A readout beat takes four cycles
on the LLR link, m cycles at the merge, and up to 32 cycles where the next
bundle's 16QAM rows hold one bank for a whole word (section 4.1). This
bundle's readout therefore ends by the swap RE of the bundle after next,
which is what the next bundle assumes.

Eight carriers of one-repetition bundles with W = 450 do not meet the
condition, since c W alone is 3,600 of the 3,696 cycles, and in run 77
such traffic had swaps refused with every allocation at S = 0. With QPSK
bundles of one PRB (C = 144) on all eight carriers, W up to 223 is served
at S = 0 and up to 388 from S = 5 on.

7 Floorplan
===========

7.1 Partition
-------------

Partition utilization is the standard-cell area of the netlist at the
floorplan, with scan flops and before taps, tree and repair, divided by the
core area less the macro area. The base revision starts at 53%. The macro
area of a partition is 8,778 um2 (five 16.72 x 84.0 um, two 16.72 x 42.0 um
and one 8.36 x 42.0 um).

The first synthesis replaced the plan's estimate of 3,500 um2 of cells by
6,590 um2 (run 1, with scan flops). The outline was fixed at RTL freeze from
the frozen netlist, whose cells take 6,574 um2 with their scan twins (run
10), so the core is 8,778 + 6,574 / 0.53 = 21,182 um2. The partition's
height is not free, because two rows of four partitions with their channels
must make a 3:1 top. With channels c and a core margin m, 4 (Pw + 2m) + 5c =
3 (2 (Ph + 2m) + 3c), and the core area fixes Pw Ph. The core height is
rounded down to a whole multiple of eight rows (424 rows), so that the
mirrored copies stay on the M4 track grid, and the width up to whole sites
(3,427). The floorplan scripts take the outline in the following table as
given. A later netlist changes only the utilization, which the utilization
check reports against the 53%.

==================  =================  ===================================
Item                Value              Note
==================  =================  ===================================
Partition die       189.378 x 118.800  um, 22,498 um2, core margin 2.16 um
Partition core      185.058 x 114.480  um, 21,185 um2, macros 8,778 um2
Utilization         52.99%             frozen netlist, target 53%
Top die             801.360 x 267.552  um, 214,405 um2, 2.995:1
Channels            8.64 and 9.98      um, between columns and rows
==================  =================  ===================================

The top's row channels are 10 um rounded down to the 0.048 um M4 grid, and
its column channels are what a 3:1 die leaves (9.03 um), rounded down to
the 0.432 um grid of sites and M5 tracks. The east channel takes the
remainder of the die width (8.91 um).

The height leaves a strip of about 30 um above the 84 um macros, which
holds the register bus and the combiner's outputs.

The macros stand upright in pairs that face a shared pin channel, because
every fakeram pin is on the macro's west edge on M4. The RE buffer's two
pairs sit at the west end next to the RE link pins on the south edge. The
bundle and scale stores face the combiner in the middle, and the two LLR
banks stand stacked at the east end, facing the LLR unit, next to the LLR
link pins on the north edge. Every macro has a keep-out for the hold
buffers on its inputs.

7.2 Top
-------

The top is a 3:1 rectangle with the partitions in two rows of four and 10
um channels between them and along every die edge, so the width is 4 Pw + 50
um and the height 2 Ph + 30 um. The south row is placed R0 and the north row
MX, so that every partition's north edge faces the spine. Carriers 0 to 3
occupy the north row and 4 to 7 the south row, by column, so no two RE links
cross. The extractors sit in the west channel and the merge in the east
channel.

The following table gives the wire load at the most crowded cross-section,
east of column 0, against about 200 long wires a channel (60% of the 345
tracks that a 10 um channel keeps after the power straps on M4 and M6).

===============  ==============================================  ======
Channel          Wires                                           Load
===============  ==============================================  ======
North edge       3 RE links x 69                                 207
South edge       3 RE links x 69                                 207
Spine            register bus 50, 6 LLR links x 19, reset, test  195
===============  ==============================================  ======

7.3 Partition port budgets
--------------------------

Every partition input is launched by a top register and crosses up to one
channel length before the partition's own input register, and every
partition output is captured by a top register after the same distance.
At SS a buffered M4 or M5 wire costs about 80 ps per 100 um, and the longest
link (the west channel to the RE link pins of column 3) is about 520 um, so
the top spends up to about 470 ps including the launching register. The
partition budgets give the top 60% of the cycle (533 ps) on every input and
every output, against the clock's mean arrival, which leaves about 330 ps
from an input pin to its register and from a register to an output pin
inside the partition, after the 27 ps uncertainty. Every partition input
goes straight to a register, and every output comes straight from one.

7.4 Cell count
--------------

The plan counted 26,000 cells for a partition and 13,000 for the top's own
logic, from an estimate of 3,500 um2 of partition cells. The frozen netlist
(run 10) has 44,226 cells and 6,058 um2 at synthesis in a partition, and
14,906 cells and 2,283 um2 in the top. The corrected planned size is that
netlist. Layout then adds taps, the clock tree and repair buffers, which
bring a partition to 49,611 placed cells without taps (2,819 cells from
setup repair, 2,332 hold buffers, 275 clock buffers, 142 port buffers) and
the top to 28,762 (5,361 slew and 3,877 setup repair buffers on the long
channel wires, 3,014 hold buffers, 1,104 input buffers, 230 clock buffers).

The following table gives a partition's synthesized cells by unit. Each
logic cell is counted with the nearest register or memory that it feeds,
so logic shared between units goes to one of them.

============================  ======  =========  ========  =====
Unit                          Cells   Registers  Area um2  Share
============================  ======  =========  ========  =====
LLR unit (u_llr_unit)         12,791  2,105      1,747.6   28.9%
Combiner (u_combiner)         12,814  1,061      1,659.2   27.4%
Phase tracker                 5,685   1,036      806.9     13.3%
DMRS estimator                4,726   829        673.1     11.1%
Registers (u_regs)            2,280   676        336.7     5.6%
Sequencer                     2,441   628        357.4     5.9%
Scale unit                    1,206   306        183.9     3.0%
Readout                       1,225   251        167.7     2.8%
RE ingest                     585     193        95.3      1.6%
SRAM wrappers and the rest    473     6          29.6      0.5%
Total                         44,226  7,091      6,057.5   100%
============================  ======  =========  ========  =====

Two units are well above an even share, and both follow from the pipeline.
The combiner holds LANES = 2 lanes of four complex branch products and the
scale multiply, each a two-stage multiplier with its pipeline registers,
which alone is about 10,000 cells. The LLR unit holds the interleaver's row
registers (944 registers and 4,434 cells in its row logic), the exit and
repetition-start stages and the demapper, because it writes one packed LLR
word a cycle per row into the two LLR banks.

The top's own cells divide as follows (same counting).

============================  ======  =========  ========  =====
Unit                          Cells   Registers  Area um2  Share
============================  ======  =========  ========  =====
RE extractors, carrier feeds  6,893   2,368      1,113.9   48.8%
LLR merge                     4,512   1,173      641.1     28.1%
Grant table                   2,074   606        302.2     13.2%
Register fabric               833     235        139.3     6.1%
APB bridge and synchronizers  571     171        81.1      3.6%
Resets and the rest           23      16         5.0       0.2%
Total                         14,906  4,569      2,282.7   100%
============================  ======  =========  ========  =====

The extractors hold each carrier's RE word and link registers across the
two beats of the RE link, and the merge holds eight LLR gearboxes, so both
grow with the number of carriers. No register of either level is without a
load or has a constant data input (scripts/unit_cells.py on the synthesized
netlists of run 10), so every cell serves the function.

7.5 Narrowed revision
---------------------

The narrowed revision gives up a strip of at least 2% of the top's width
along its east edge, with the netlist frozen. Two percent of 801.360 um is
16.027 um, and the strip is rounded up to the 0.432 um grid of sites and
M5 tracks, 38 steps or 16.416 um (37 steps fall short). The narrowed top is
784.944 x 267.552 um, 210,013 um2.

The strip could come from the partitions, from the column channels, or
from both. A narrowed partition would be a new hard block with its own
sign-off, views and IR analysis, placed eight times, so the channels give
the strip where their route use allows. The following table gives the
upright track use beside the partitions and the cells placed there, in the
base top's routed layout (run 18) and in the narrowed one (run 24), as
scripts/channel_use.py reads them.

=================  ========  =========  =====  ========  =========  =====
Column channel     Base um   Track use  Cells  Narrowed  Track use  Cells
=================  ========  =========  =====  ========  =========  =====
West               8.640     31.8%      8,324  8.208     36.1%      8,329
Between 0 and 1    8.910     31.0%      4,527  8.478     32.7%      4,520
Between 1 and 2    8.478     1.6%       41     2.430     0.0%       0
Between 2 and 3    8.910     0.5%       14     2.430     0.0%       0
East               8.910     2.6%       1,364  5.886     3.3%       816
=================  ========  =========  =====  ========  =========  =====

The two middle channels east of column 1 carry almost nothing, because the
RE links run in the row channels and cross them. They go to the least
width on the grid that keeps a partition's halo on both sides (2.430 um),
with no rows, which gives 12.528 um. The east channel, at 2.6% of its
tracks, gives most of the rest, and its cells move into the spine's part
of the merge region. The west channel and the first middle channel give
0.432 um each, so that the east channel keeps one VDD and one VSS strap of
the M7 pattern clear of column 3's halo. With the east channel at
5.022 um, the grid generator added an M7 strap off the pattern over the
channel's rows, which the feed-point generator rejects. The two busy
channels' use rises by less than a sixth of itself.

The partitions are therefore unchanged. The narrowed top places the
signed-off pusch_carrier, its views and its GDS, and partition utilization
stays that of the base (53.36%, below the 56% that the narrowed revision
allows). Every channel stays under 10 um. The narrowed flow (eco/) places
the base top's final netlist again, with its buffers, tree, taps and fill
removed and its scan order kept. West, north and south pins keep their
shapes, and east pins move 16.416 um with the edge.

8 Clocking and power
====================

The top's tree enters at the west edge at the spine and runs as a trunk
along the spine to the eight partition clock pins in the middle of each
partition's north edge. It is balanced to the partition's own insertion
delay, and flat timing across the hierarchy checks the result. Inside a
partition the SRAM clock pins hang on the register tree, not a macro tree.
Clock gates stop the estimator, combiner and LLR unit when idle, with the
test enable from `scan_en`.

The partition grid uses M1 and M2 followpins and M5 and M6 straps, with
supply pins on M6. The top adds M7 straps over the whole die, joined to the
partitions' M6, and these are the block's supply pins. The static IR-drop
limit of 3% a rail is split into 1.0% inside a partition and 2.0% in the
top. The top carries all eight partitions' current from the SoC's sparse
feed over its long straps, and its analysis draws each partition's current
on the partition's own M6 supply pins. The top's figure therefore also
holds a stretch of those pins that the partition's own analysis counts
again. With every M7 strap fed ideally the top read 1.00% (run 16), which
is that stretch alone, and with the SoC feed 1.89%. The partition read
0.64% fed where the top's straps cross its pins (run 15). The sum of the
two shares bounds the drop from the SoC's straps to any cell. For analysis
each 256x128 draws 3.0 mW, each 256x64 1.8 mW and each 256x32 1.2 mW,
19.80 mW for the eight SRAMs of a partition.

The sign-off power analysis adds these figures to each SRAM's own Liberty
power instead of putting them in its place. In the workload an SRAM's
Liberty power is 3.16 to 3.26 mW, nearly all of it internal (3.03 mW), so
each SRAM is charged about twice the power assumed here. The following
table gives the partition's power in the workload at TT (run 35) as the
sum of its parts. The standard cells' 11.24 mW holds 0.11 mW of leakage.

===================================  ========  ==========================
Figure                               Power     Made of
===================================  ========  ==========================
Sign-off report total                56.46 mW  11.24, 25.42 and 19.80 mW
Standard cells and SRAM Liberty      36.66 mW  11.24 and 25.42 mW
Standard cells and specified SRAM    31.04 mW  11.24 and 19.80 mW
===================================  ========  ==========================

Every IR-drop figure of both levels, including those of this section, was
computed at the sign-off report's power, with both SRAM terms. The top's
analysis charges each partition the total of the partition's own run, so
the block's 468.2 mW (run 36) would be 264.8 mW with the specified SRAM
power alone. Every SRAM was charged at least its figure above, so the
drops were computed at a higher current than specified and are
conservative. The limits stand as they are. The power of each level and
revision is given in the Sanukite-PUSCH Integration Notes, section 6.3.

9 Scan
======

Scan flops replace every flop after the floorplan, and the chains are
stitched by location after the first global placement. A partition has four
chains (`scan_in[3:0]`, `scan_out[3:0]`) and the top eight. Top chain k
runs from `scan_in[k]` through the four chains of partition k in order, as
the RTL connects them, and then through its share of the top's own flops to
`scan_out[k]`. The partitions' scan inputs thus keep the drivers that the
RTL gives them, and only the top's `scan_out` ports are rewired by the
layout. No chain ends on a synchronizer's first stage. `scan_en` reaches the
flops through a buffer tree.

The chain count follows from the ports and the lengths from the flop
counts, which the stitch step prints (flow of this revision, runs/ run 10):

- Partition: 7,088 flops in four chains of 1,772.
- Top: 4,569 own flops in eight segments of 571 or 572. Top chain k is the
  segment plus partition k's four chains, 7,659 or 7,660 flops; the eight are
  equal because the partitions are.
- Shift at the 10 ns test clock: 7,660 cycles, 76.6 us a load, and the
  eight top chains shift in parallel. More top chains would need more
  partition scan ports; four a partition keep the partition's own test at
  17.7 us a load.

10 Speed grade at 1.2 GHz
=========================

10.1 What the grade is
----------------------

The grade is the block of release 1.2 closed at clk 833 ps (1.2 GHz): the
1.1 partition, with the discarded-slot flag and count, and the 1.0 top.
It runs the 1.2 bench, model and cases unchanged. It is a new netlist and a
new layout of both levels and both revisions, signed off as
`pusch_carrier-1200`, `pusch_top-1200` and `pusch_top-narrow-1200`.
Releases 1.0 to 1.2 keep building from the project's files as they are:
the grade is a copy of the 1.2 source with patches of its own on top of
those of 1.1 and 1.2, built by the copy's own make (`make grade-TARGET`).

What the SoC sees stays fixed:

- Each grade top has the outline, signal pins and pin order of the 1.0 top
  of the same revision, so it drops into the same floorplan.
- The supply pins, the M7 straps, keep their 1.0 centres.
- The partition keeps its outline of 22,498 um2 and may reach 56%
  utilization (section 7.1's measure).
- The top's channels stay at most 10 um wide.
- The cycle counts stay: one RE every two cycles, West pin to RE-buffer
  write at most 6 cycles, RE-buffer read to LLR written back at most 12
  cycles (section 4.4).

10.2 Clocks and budgets
-----------------------

clk runs at 833 ps in the functional mode with the same 27 ps setup and
8 ps hold uncertainty, 5% on-chip variation on cells and wires and twice
that on the typical-only SRAM views, at the same SS and FF corners. pclk
and the scan shift clock stay at 10 ns.

The top's port budgets stay in ps, because the neighbours' timing does not
follow this block's clock: RE streams 356 ps, `llr_tready` and the LLR
stream 311 ps, APB 4.5 ns. They leave the top 450 ps from an RE pin to
its first register and 495 ps from `llr_tready` to the merge registers,
after the uncertainty.

The link split of section 7.3 is derived again. The top's side of a link
is a launching register and up to 520 um of buffered channel wire, about
470 ps at SS whatever the clock; on the 1.0 top's final layout the longest
one, an RE data bit into partition 6, took 530 ps from the launching
register's clock pin to the partition pin, at +77 ps of flat slack. That
time does not shrink with the period, so the top keeps 60% of the cycle,
500 ps, and each partition port keeps 40%, 333 ps: 22 ps less than at
889 ps. The partition takes the loss in its own link registers (section
10.4). The scan ports and the partitions' scan inputs are timed in the
functional mode over seven clk cycles (5.8 ns) instead of six, which still
covers the 4.5 ns pin budgets at the chain ends; the equivalence proof that
holds `scan_en` low, which bounds the six cycles at 889 ps, bounds seven.
The APB-to-clk register paths keep a bound of one clk period, 833 ps.

The SLVT share stays at most 32% of cells. The IR-drop shares stay at 1.0%
in a partition and 2.0% in the top. Each SRAM's analysis power rises with
frequency to 3.2 mW (256x128), 1.92 mW (256x64) and 1.28 mW (256x32).

10.3 The gap at 833 ps
----------------------

The plan scaled the 889 ps sign-off by the period and expected these
classes to miss by the figures in the second column. The trial put the
1.2 RTL through synthesis at 833 ps and the layout flow on the 1.0
floorplans, with scan flops, clock gates, OCV and uncertainty, and read
each class at SS (`grade/path_classes.tcl`; the partition at the flow's
final stage on extracted wires, the top at placement and global route).

=======================================  ===========  ========  ==========
Path class                               Expected     Trial     Stage
=======================================  ===========  ========  ==========
Partition input ports (`cfg_sel`,        about -14    -6.2      final
`re_valid`, `cfg_valid`)
Combiner branch sum (`partial` to `z`)   about -50    -12.3     final
Combiner products                        --           +42.7     final
Repetition start                         about -50    +46.6     final
Top `llr_tready` into the merge          about -13    +7.5      clock tree
Top RE extractors (`re_word_live` fan-   --           -16.3     placement
out)
Top register bus read (`resp_rdata`)     --           -267      global route
Top links into the partitions            --           -90       global route
=======================================  ===========  ========  ==========

Synthesis at 833 ps rebuilt the adder trees faster than a scaled delay
says, and the repetition start already computes Ncb, Nv, k0 and the row
starts in one-cycle steps of its own sequence, which is the repair that the
plan's "near zero before repair" refers to, so two of the expected misses
did not appear. The worst combiner
path runs on SLVT from end to end and loses 46 ps to the clock tree
(its capture register's clock arrives that much before the launching one).
The top's misses at global route come from detours round its crowded
spine, which the 1.0 top at 889 ps closed at +3.7 ps.

10.4 Changes for the grade
--------------------------

Each change is a patch in `grade/` and keeps the cycle bounds: West pin to
RE-buffer write goes from 4 to 5 cycles of the 6 (the link repeater below
takes edge 6 of the table in section 4.4), and RE-buffer read to LLR
written back stays at 11 to 12 of the 12.

- Combiner (design review finding H2). SLVT and upsizing were spent: the
  trial's worst path ran on SLVT from end to end. The RE and bundle words
  now shift down one branch group a cycle after the macro load, so the group
  selection sits in the SRAM read stage, which has the slack, and each
  lane's products read fixed words. The branch sum is one sum of z and
  every partial product, which synthesis builds as a single adder tree where
  the lane-used selection had split it into chained carry chains. The
  products are not added in pairs, because the branch sum no longer needs
  it and the products stage is now the tighter of the two.
- Partition input ports. The register-bus address and data registers and
  the RE link data register load in every cycle, since each is read only
  behind its request or `link_valid`. `cfg_valid` and `cfg_sel` then reach
  2 registers instead of 27 and `re_valid` 5 instead of 69. No register is
  duplicated and no cycle is added.
- Top output stage. `llr_tready` reaches only the output register and a
  skid register behind it, whose load enables it drives in the same cycle.
  The merge takes a word from the gearboxes whenever the skid register is
  empty. The rate stays one beat a cycle and the latency with
  `llr_tready` high is unchanged; while it is low, the merge can take one
  word more than release 1.2 (Sanukite-PUSCH Interface Specification,
  section 1.3).
- Top extractors. Each of four groups of link-word bits gets its own copy
  of the sampled valid and live registers, in the same cycle, with an
  assertion that the copies agree.
- Top register bus. The read select is a registered one-hot select loaded
  as the fabric enters its read state, from an address that the bridge
  holds from the cycle before the request (an assertion checks it), and the
  read data register has no reset, since the bridge reads it only with its
  valid. No cycle is added to a read.
- Top link repeater (design review finding G1). With the 1.0 pins and the
  new partition views, the links of columns 2 and 3 read -189 ps at global
  route: some 600 um of buffered channel wire from the extractor's link
  register to the partition pin, against the partition's late clock pin.
  Every RE link (valid, data, first, symbol, slot and swap) takes one
  register between the extractor and the partition, so each half of the
  wire has a cycle; the controls reset with the top, the data do not.
- Top pins. Every signal pin of a grade top takes its shape from the 1.0
  top's final layout (the narrowed top derives its own from the base as in
  1.0), and `grade/pins_unmoved.py` compares all four edges.
- M7 straps (design review finding H1). The top's drop of 1.89% scales with
  current to 2.02%; 1.07% of it stays with every M7 strap fed ideally, so
  the grid's own share should fall from 0.95% to at most 0.82%. The rules
  cap M7 at 0.640 um and forbid even multiples of 0.032 um, so the widest
  legal strap is 0.608 um. The grade tops use it at the 1.0 centres (VDD to
  VSS centres 0.896 um apart, gap 0.288 um). If the share is wholly the
  straps' resistance along their length it falls only to 0.85%. The M7
  share is the top's drop with the SoC feed less its drop with every M7
  strap fed ideally (`make grade-m7-share`); the narrowed top, with the
  same current on fewer straps, is judged first.
- Spare cells are designed in at both levels, at the mix and share of
  releases 1.1 (partition) and 1.2 (top), placed by the flow after global
  placement and scan stitching and before repair, so they stay off the
  chains; the spare flops hang on clock leaves.
- Top placement. The extractors' region names their datapath registers,
  so that the grade's per-group copies of the valid and live registers are
  placed by the grants they feed, and the narrowed top places at a density
  of 0.30 against the base's 0.40, which keeps the spine east of the first
  junction under its routing capacity (0.35 in run record 022; 0.30 since
  the second grade netlist, run record 025).
- The scan ports and the partitions' scan inputs keep a hold multiplier of
  six cycles with the setup multiplier of seven.

10.5 Parasitics, clock balance and spares of the grade's tops
--------------------------------------------------------------

The flat run of the first grade layout read -11.4 ps at SS in mode func
from `llr_tready` into the merge's output registers, where the top's
sign-off read +13.9 ps. Its clock arrivals (run record 025) show two causes:

- Parasitics. The layout flow's own extraction gave the top's clock nets
  other capacitances than the sign-off's extraction of the same layout, and
  clocked the top's own registers 20.6 ps earlier at SS (490.2 against
  510.8 ps mean). With the sign-off's parasitics the same flat run reads
  +2.7 ps. The grade's final parasitics are now extracted from the final
  layout as the sign-off extracts them (the RC script's cut resistances,
  the same rules), so that the timing views, the flat run and the hand-off
  read the parasitics that are signed off.
- Clock balance. The tree builder balances a partition's clock pin by the
  earliest register inside it (the view's minimum clock tree path), so the
  partitions' registers, which make up 57,424 of the block's 62,665, are
  clocked after the top's own: the block's mean stood 9.3 ps after the
  top's own mean at SS with the sign-off's parasitics, and the port
  registers behind the inputs 12.3 ps before the block's mean. The port
  budgets count from the block's mean in the SoC. Each partition view now
  carries its mean register arrival against the transition at its clock
  pin, and the top's clock tree step brings the top's own registers to the
  partitions' mean: it tries faster buffers on the tree's branches that
  serve only the partitions, and a buffer ahead of every branch that leaves
  the way to a partition, and keeps the choice with the least difference at
  SS (`flow/balance_partitions.tcl`). The links between the top and the
  partitions move with it: a partition clocked sooner takes setup from the
  top-to-partition links and gives it to the partition-to-top links.

The top's spare clusters are spread over the top's registers alone, at the
points that keep the farthest register nearest to a cluster (the k-centre
problem, searched from twelve starts), since the top's registers stand in
long channels where a spread by unit left the farthest register 124.6 um
from a cluster in the base top and 100.5 um in the narrowed one. The
partition keeps the spread by unit of section 10.4.

The narrowed top places at 0.30 (section 10.4), where its registers move far
between global placement and the placed stage, so it places its spare
clusters again on the placed registers. Its RE inputs are padded for hold
at FF with delay cells, which left some input paths a few ps short at SS in
the flat run; the ECO stage makes the slowest delay cell of a path with
less than 10 ps of setup one size smaller wherever the end keeps its hold
margin at FF (run record 025).
