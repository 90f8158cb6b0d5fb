.. ============================================================================
.. interface.rst : Sanukite-PUSCH ports and registers
.. ============================================================================

=====================================
Sanukite-PUSCH Ports and Registers
=====================================

1 Top level ports
=================

`pusch_top` has the ports in the following table. Every port except
`pclk`, `presetn` and the APB3 group is in the `clk` domain.

=========================  =====  ======  ===============================================
Port                       Dir    Width   Function
=========================  =====  ======  ===============================================
clk                        in     1       Main clock, 1.125 GHz
rst_n                      in     1       clk-domain reset, active low
pclk                       in     1       APB clock, 100 MHz, asynchronous to clk
presetn                    in     1       pclk-domain reset, active low
re<k>_valid (k = 0 to 7)   in     1       RE beat valid on stream k
re<k>_data                 in     128     One RE of four branches (section 1.1)
re<k>_sym                  in     1       First RE of an OFDM symbol
re<k>_slot                 in     1       First RE of a slot (with re<k>_sym)
llr_tdata                  out    64      Eight LLRs, LLR m in bits 8m+7 to 8m
llr_tvalid                 out    1       AXI4-Stream valid
llr_tready                 in     1       AXI4-Stream ready from the decoder
llr_tlast                  out    1       Last beat of the packet of carrier llr_tid
llr_tid                    out    3       Carrier of this beat
apb_psel                   in     1       APB3 select
apb_penable                in     1       APB3 enable
apb_pwrite                 in     1       APB3 write
apb_paddr                  in     16      APB3 byte address
apb_pwdata                 in     32      APB3 write data
apb_prdata                 out    32      APB3 read data
apb_pready                 out    1       APB3 ready
apb_pslverr                out    1       APB3 error
scan_en                    in     1       Scan shift enable, 0 in mode func
test_mode                  in     1       Test mode, 0 in mode func
scan_in                    in     8       Scan chain inputs
scan_out                   out    8       Scan chain outputs
=========================  =====  ======  ===============================================

1.1 RE word
-----------

An RE word carries branch b (0 to 3) in bits 32b+31 to 32b. The low half
(bits 32b+15 to 32b) is the in-phase part and the high half the quadrature
part, both two's complement.

1.2 RE stream
-------------

A stream is valid-only. It carries every RE of the carrier's grid, symbol by
symbol, in increasing subcarrier order from subcarrier 0 of the reference
resource block. `re<k>_sym` is high on the first RE of every symbol and
`re<k>_slot` on the first RE of symbol 0 of a slot. The stream carries the
carrier's uplink slots only, 14 symbols each.

The front end must leave at least two cycles between beats of one stream
(one beat in any two consecutive cycles). A beat that follows the previous
accepted beat of its stream by one cycle is dropped, is not counted, and sets
the stream's bit in OVERRUN.

1.3 LLR stream
--------------

The LLR stream follows AXI4-Stream. A beat moves on a clk edge at which
`llr_tvalid` and `llr_tready` are both high. Once `llr_tvalid` is high,
`llr_tdata`, `llr_tlast` and `llr_tid` hold until the beat moves, and
`llr_tvalid` is raised without waiting for `llr_tready`. The merge serves the
carriers that have a finished word in round-robin order, one beat at a time,
so the packets of several carriers interleave and `llr_tid` names the carrier
of every beat. `llr_tlast` marks the last beat of a carrier's packet, whose
word is padded with zero LLRs above the last one. While `llr_tready` is high
the stream can carry one beat every cycle.

In the 1.2 GHz grade `llr_tready` reaches only the output stage, which holds
up to two beats in the output register and a skid register behind it. The
merge keeps taking words from the partitions while the skid register is
empty, so a word taken in the cycle in which `llr_tready` falls waits there
and is the next beat to leave. The handshake rules, the round-robin order,
the rate of one beat a cycle and the latency of a beat while `llr_tready` is
high stay as in release 1.2. While `llr_tready` is low, the merge can take
one more word from the partitions than release 1.2 does. Releases 1.0 to 1.2
keep the single output register.

2 Partition ports
=================

`pusch_carrier` has the ports in the following table. All are in the `clk`
domain, and `rst_n` is synchronous.

=====================  =====  ======  ==========================================================
Port                   Dir    Width   Function
=====================  =====  ======  ==========================================================
clk                    in     1       Clock
rst_n                  in     1       Synchronous reset, active low, registered at the top
re_valid               in     1       RE link beat valid
re_data                in     64      Branches 0 and 1 (first beat) or 2 and 3 (second beat)
re_first               in     1       First beat of an RE
re_sym                 in     1       First granted RE of a symbol (first beat only)
re_slot                in     1       First granted RE of a slot (first beat only)
re_swap                in     1       New parameters from this slot (first beat of a slot only)
cfg_valid              in     1       Register bus request
cfg_write              in     1       Write (1) or read (0)
cfg_sel                in     1       This partition is addressed
cfg_addr               in     9       16-bit half-register address
cfg_wdata              in     16      Write data
cfg_rvalid             out    1       Read data valid
cfg_rdata              out    16      Read data, zero when cfg_rvalid is low
llr_valid              out    1       LLR link valid
llr_ready              in     1       LLR link ready
llr_data               out    16      Two LLRs, lower position in bits 7 to 0
llr_last               out    1       Last beat of the bundle's packet
scan_en                in     1       Scan shift enable
test_mode              in     1       Test mode
scan_in                in     4       Scan chain inputs
scan_out               out    4       Scan chain outputs
=====================  =====  ======  ==========================================================

2.1 RE link
-----------

Each granted RE crosses the link in two beats on consecutive cycles,
`re_first` high on the first. The second beat has `re_sym`, `re_slot` and
`re_swap` low. A new RE can start in the cycle after the second beat of the
previous one.

2.2 Register bus
----------------

A 32-bit register n is reached as two 16-bit halves at cfg_addr 2n (bits 15
to 0) and 2n+1 (bits 31 to 16). A write takes one cycle with `cfg_valid`,
`cfg_write` and `cfg_sel` high. A read request with `cfg_sel` high is answered
exactly two cycles later with `cfg_rvalid` high for one cycle. The
request rate is at most one every two cycles. A write to registers 1 to 10
takes effect whole with its high half, and its low half is held until then,
so a low half must be followed by the high half of the same register.

2.3 LLR link
------------

A beat moves when `llr_valid` and `llr_ready` are both high. `llr_valid`
does not fall before its beat has moved, and the data do not change while it
waits.


3 Top level registers
=====================

APB3 addresses are byte addresses of 32-bit registers, and `apb_paddr[1:0]`
is ignored. An access to an address that the following table does not list
completes with PSLVERR, as does every access while any clk-domain logic is
in reset (while pclk's copy of the clk-domain reset is asserted the error
returns without a handshake). PRDATA reads 0 with every PSLVERR. A write to a read-only
register is ignored and completes without error. A partition read whose answer does not come
back completes with PSLVERR. A write has taken effect in the clk domain by the time its
PREADY is returned. In every register of this section and of section 4, bits outside the
listed fields read 0 and ignore writes, and every RW register resets to 0 with the clk-domain
reset.

==================  ==========  ======  ===========================================================
Address             Name        Access  Fields
==================  ==========  ======  ===========================================================
0x0000              ID          RO      0x5055_0001
0x0004              COMMIT      RW1S    bit k: commit the shadow grant of carrier k (reads pending)
0x0008              OVERRUN     W1C     bit k: stream k broke its beat spacing (sticky),
                                        a violation in the cycle of the clearing write stays set
0x000C              ACTIVE      RO      bit k: the active grant of carrier k has repetitions left
0x0100 + 0x10 k     GRANT_PRB   RW      [8:0] P1 start PRB of hop 1, [24:16] P2 start PRB of hop 2
0x0104 + 0x10 k     GRANT_ALC   RW      [2:0] nprb, [11:8] S, [15:12] L, [20:16] repetitions, [24] hop
0x0108 + 0x10 k     ACTIVE_PRB  RO      active copy of GRANT_PRB
0x010C + 0x10 k     ACTIVE_ALC  RO      active copy of GRANT_ALC, [20:16] repetitions left
0x1000 + 0x400 k    (window)    --      registers of partition k (section 4), register n at 4 n
==================  ==========  ======  ===========================================================

3.1 Grant swap
--------------

A commit sets the carrier's pending bit. At a slot marker (an accepted beat
with `re<k>_slot` high) with the pending bit set and no repetitions left in
the active entry, the shadow entry is copied into the active entry, the
pending bit clears, and the first RE forwarded in that slot carries
`re_swap`. Every slot marker at which the active entry has repetitions left
forwards that slot's granted REs and takes one repetition off. A repetition
field of 0 copies the entry and forwards no slot.

The slot marker acts in the cycle in which its beat is at the west pins.
The swap slot is the bundle's first repetition, so ACTIVE_ALC shows
repetitions - 1 left after it and ACTIVE reads 0 during the last
repetition's slot. `re_sym`, `re_slot` and `re_swap` ride on the first
granted RE after their marker. After a clk-domain reset nothing is forwarded
until the first slot marker.

A commit while repetitions are left waits for the bundle to end. A commit
that reaches the grant table in the cycle of a slot marker takes effect at
the next slot marker. An APB write to a shadow entry in the cycle of a swap
lands in the shadow entry after the copy, so the active entry gets the old
value.

4 Partition registers
=====================

Registers 1 to 10 form the shadow parameter set. They can be written at any
time and are copied into a free active set when an RE with `re_swap` arrives.
A copy takes each register either before or after a write, never half of
it, and a write whose high half comes in the cycle of the copy lands after
it. Unlisted registers read 0 and ignore writes.

=====  ===============  ======  ==================================================================
Index  Name             Access  Fields
=====  ===============  ======  ==================================================================
0      ID               RO      release of the partition (section 4.2)
1      GRANT            RW      [2:0] nprb, [4] 16QAM, [11:8] S, [15:12] L, [20:16] repetitions, [24] hop
2      PRB              RW      [8:0] P1, [24:16] P2
3      DMRS             RW      [13:0] DMRS symbol mask, bit l for symbol l
4      DMRS_ID          RW      [15:0] N_ID of the DMRS sequence
5      SLOT             RW      [6:0] slot number of repetition 0, [14:8] slot step, [22:16] slots a frame
6      SCRAMBLE         RW      [15:0] RNTI, [25:16] n_ID of the data scrambling
7      LDPC             RW      [8:0] Zc
8      FILLER           RW      [12:0] FS first filler position, [28:16] F filler count
9      EQ               RW      [15:0] sigma2 noise variance (unsigned), [23:16] G LLR gain
10     TRACK            RW      [15:0] THR_PHASE, [31:16] THR_SETTLE
16     STATUS           mixed   [0] SWAP_REFUSED W1C, [1] BUNDLE_DROPPED W1C, [2] SET_REFUSED W1C,
                                [3] SLOT_DISCARDED W1C (release 1.1), [8] settled RO,
                                [9] set 0 busy RO, [10] set 1 busy RO, [11] readout active RO
17     LLR_DROPPED      RO      [15:0] LLRs beyond the store in the last finished bundle
18     TRACKER          RO      [15:0] last slope, [31:16] last common phase
19     COUNTS           RO      [7:0] RESTARTS of the last bundle, [15:8] refused swaps,
                                [23:16] dropped bundles, [31:24] finished bundles (all wrap)
20     REFUSED_SETS     RO      [7:0] parameter sets refused at a swap (wraps)
21     DISCARDED_SLOTS  RO      [7:0] repetition slots discarded (wraps, release 1.1)
=====  ===============  ======  ==================================================================

The slot number of repetition rep is (n_s0 + rep x step) mod slots a frame,
with slots a frame of 0 taken as 128.

The halves of a register are sampled two clk cycles apart, so TRACKER or
COUNTS read while they change can mix two values.

SET_REFUSED and REFUSED_SETS report a swap whose shadow set fails the row
spacing check of the specification (section 4.5). Writes to GRANT, DMRS,
LDPC and FILLER restart that check. The flags and counters clear on a
clk-domain reset, and the W1C flags also by writing 1 to their bit. A new
event wins over a clear in the same cycle.

The readout active bit is also set while the partition clears the 512
words of its LLR store after a clk-domain reset, before any bundle.

4.1 Discarded slots
-------------------

A slot marker without `re_swap` starts the next repetition of the current
bundle. When no repetition of the bundle is left, or the partition holds no
bundle, the slot is discarded. Its REs are not written, SLOT_DISCARDED is
set and DISCARDED_SLOTS counts one more. This happens in the following
cases.

- The carrier's grant entry at the top announces more repetitions than the
  GRANT register of the partition. Every slot after the partition's last
  repetition is discarded. The packet follows that last repetition as
  usual.
- The bundle was dropped or its swap was refused. Every later slot of the
  grant entry's bundle is discarded.

The swap slot itself is never counted, because a refusal is reported by
SWAP_REFUSED or SET_REFUSED. A slot whose marker drops the bundle because no
RE record is free is counted in BUNDLE_DROPPED and not as a discard. A grant
entry with fewer repetitions than the partition's GRANT register discards
nothing. The next swap drops the open bundle instead, and BUNDLE_DROPPED is
set.

4.2 Releases
------------

Register 0 of each partition gives its release, as in the following table.
The top's ID does not change. A release 1.0 partition reads 0 at STATUS bit
3 and at register 21, which it does not have.

=======  ==============  ============================================
Release  Partition ID    Change
=======  ==============  ============================================
1.0      0x5043_0001     first release
1.1      0x5043_0002     SLOT_DISCARDED and DISCARDED_SLOTS added
=======  ==============  ============================================
