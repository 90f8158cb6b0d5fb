diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index dccda32..50c0614 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -317,7 +317,7 @@ class Run:
     #                 a line as {op[7:0], a[23:0], b[31:0], c[31:0]}
     #   NAME_re.hex   eight stream headers {first record, records}, then one
     #                 record a line as {gap[7:0], flags[7:0], RE[127:0]} with
-    #                 flags sym, slot, hold and granted in bits 0 to 3
+    #                 flags sym, slot, hold, granted and part in bits 0 to 4
     #   NAME_llr.hex  the number of words, then the expected 64-bit beats
     def save(self, directory):
         directory = pathlib.Path(directory)
@@ -340,6 +340,7 @@ class Run:
                     word |= int(record["slot"]) << 129
                     word |= int(record["hold"]) << 130
                     word |= int(record["granted"]) << 131
+                    word |= int(record.get("part", False)) << 132
                     word |= record["gap"] << 136
                     handle.write(f"{word:036x}\n")
 
@@ -1680,18 +1681,468 @@ def discard_wrap(run, k, table_reps=(31,) * 8 + (16, 2, 2)):
     run.read(reg(k, REG_STATUS), 0, flags)
 
 
+# ----------------------------------------------------------------------------
+# Bundles back to back on the shortest slot
+# ----------------------------------------------------------------------------
+SLOT_CYCLES = 2 * slot_records(SHORT_GRID_PRBS)
+APB_WRITE_CYCLES = 80
+STATUS_QUIET = STATUS_FLAGS | STATUS_BUSY | STATUS_READOUT
+
+
+def swap_record(params, grid_prbs=SHORT_GRID_PRBS):
+    return 12 * grid_prbs * params.first_sym + 12 * params.prb1
+
+
+def reprogram(run, k, before, params, commit=True):
+    """Writes the shadow registers and grant entry words that differ from
+    before, then commits. Returns the number of writes."""
+    old_registers = before.registers() if before else {}
+    old_entry = before.grant_entry() if before else (None, None)
+    writes = 0
+    for index, value in sorted(params.registers().items()):
+        if old_registers.get(index) != value:
+            run.write(reg(k, index), value)
+            writes += 1
+    for addr, value, old in zip((grant_prb(k), grant_alc(k)), params.grant_entry(), old_entry):
+        if value != old:
+            run.write(addr, value)
+            writes += 1
+    if commit:
+        run.write(COMMIT, 1 << k)
+        writes += 1
+    return writes
+
+
+def back_to_back(run, sequences, starts, grid_prbs=SHORT_GRID_PRBS, masks=None):
+    """Streams each carrier's bundles slot after slot from a held first marker.
+
+    sequences maps a carrier to its bundles, where a number stands for that
+    many slots without a grant, and masks (carrier, entry) to the positions
+    checked in that entry's packet. Each set is written after the swap RE of
+    the bundle before it, or after the last marker of the slots without a
+    grant, and the writes of all carriers are checked to fit their windows
+    at the estimated APB rate. Returns the model bundles and the first
+    marker of each entry.
+    """
+    bundles, markers, changes = {}, {}, []
+    for k, sequence in sequences.items():
+        bundles[k], markers[k] = [], []
+        slot = 0
+        previous = None
+        for entry in sequence:
+            if isinstance(entry, int):
+                idle = [run.slot(k, make_grid(run, previous, 0, grid_prbs)) for _ in range(entry)]
+                markers[k].append(idle[0])
+                bundles[k].append(None)
+                slot += entry
+
+                # a commit before the last idle marker would swap there
+                opens = starts[k] + (slot - 1) * SLOT_CYCLES + 80
+                record = idle[-1] + 20
+                continue
+            if not model.row_spacing_ok(entry):
+                raise RuntimeError(f"carrier {k}: a set of the sequence fails the row check")
+            bundle, entry_markers = run_bundle(run, k, entry, grid_prbs, hold_first=not markers[k])
+            if masks and (k, len(markers[k])) in masks:
+                expect_mask(run, k, len(bundle.packet), masks[(k, len(markers[k]))])
+            if previous is not None:
+                changes.append((opens, slot * SLOT_CYCLES + starts[k], k, record, previous, entry))
+            opens = starts[k] + slot * SLOT_CYCLES + 2 * swap_record(entry, grid_prbs) + 40
+            record = entry_markers[0] + swap_record(entry, grid_prbs) + 20
+            bundles[k].append(bundle)
+            markers[k].append(entry_markers[0])
+            previous = entry
+            slot += entry.reps
+
+    for k, sequence in sequences.items():
+        program(run, k, sequence[0])
+    for k in sequences:
+        run.go([k], starts[k])
+
+    clock = 0
+    for opens, closes, k, record, before, params in sorted(changes, key=lambda change: change[:3]):
+        run.wait_beat(k, record)
+        writes = reprogram(run, k, before, params)
+        clock = max(clock, opens) + APB_WRITE_CYCLES * writes
+        if clock + 200 > closes:
+            raise RuntimeError(f"carrier {k}: {writes} writes end near cycle {clock}, the next swap is at {closes}")
+    return bundles, markers
+
+
+def quiet_after(run, carriers, finished):
+    for k in carriers:
+        run.wait_packets(k)
+        run.poll(reg(k, REG_STATUS), 0, STATUS_BUSY | STATUS_READOUT)
+    check_idle_flags(run, carriers, finished)
+    for k in carriers:
+        run.read(reg(k, REG_STATUS), 0, STATUS_QUIET)
+        run.read(reg(k, REG_LLR_DROPPED), 0, 0xFFFF)
+    run.read(ACTIVE, 0)
+    run.read(COMMIT, 0)
+
+
+# ----------------------------------------------------------------------------
+# A last hop of DMRS only, the next swap right after it
+# ----------------------------------------------------------------------------
+def last_hop(run):
+    run.note("last hop")
+    standard_reset(run)
+
+    # Bundle A holds data in symbol 11 alone, so its hop 1 (symbols 12 and
+    # 13) is estimated at the end of its last slot, while bundle B swaps at
+    # symbol 0 of the next one. Both share the DMRS mask, whose bit 2 lies
+    # outside A and bits 12 and 13 outside B, so that B's set needs only the
+    # grant, scrambling and commit writes within A's last slot.
+    dmrs = (2, 10, 12, 13)
+    shapes = [
+        # hop, reps, A (mcs, nprb, P1, P2), B (mcs, nprb, hop)
+        (1, 1, (2, 1, 0, 7), (4, 4, 1)),
+        (0, 2, (12, 3, 4, 4), (11, 2, 0)),
+        (0, 1, (13, 6, 5, 0), (3, 4, 0)),
+        (0, 3, (1, 2, 9, 9), (14, 1, 1)),
+        (1, 2, (5, 4, 0, 6), (10, 4, 1)),
+        (0, 4, (15, 5, 2, 2), (6, 3, 1)),
+        (1, 3, (10, 2, 8, 1), (12, 3, 0)),
+        (1, 4, (7, 6, 5, 0), (0, 2, 1)),
+    ]
+    sequences = {}
+    for k, (hop, reps, (mcs_a, nprb_a, prb1, prb2), (mcs_b, nprb_b, hop_b)) in enumerate(shapes):
+        first = grant(mcs=mcs_a, nprb=nprb_a, carrier=k, first_sym=10, nsym=4, dmrs=dmrs, reps=reps,
+                      hop=hop, prb1=prb1, prb2=prb2, zc=12)
+        second = grant(mcs=mcs_b, nprb=nprb_b, carrier=k, first_sym=0, nsym=12, dmrs=dmrs, hop=hop_b,
+                       prb1=prb1, prb2=prb2, zc=12, rnti=0x5A00 + k)
+        if first.dmrs_symbols(1) != [12, 13] or first.data_symbols() != [11] or second.data_res == 0:
+            raise RuntimeError(f"last hop case: carrier {k} does not have the intended shape")
+        if not (model.row_spacing_ok(first) and model.row_spacing_ok(second)):
+            raise RuntimeError(f"last hop case: carrier {k} has a set that fails the row check")
+        sequences[k] = [first, second]
+
+    # The carriers start 600 cycles apart, so that their writes take turns
+    back_to_back(run, sequences, {k: 600 * k + 1 for k in sequences})
+    quiet_after(run, sequences, [2] * CARRIERS)
+    run.wait_done()
+    run.end()
+    run.watchdog += 60_000
+
+
+# ----------------------------------------------------------------------------
+# Sets without data
+# ----------------------------------------------------------------------------
+def no_data_set(k, mcs, nprb, first_sym, nsym, hop, prb1, prb2, reps, zc):
+    params = grant(mcs=mcs, nprb=nprb, carrier=k, dmrs=(2, 6, 7, 11), zc=zc, reps=reps, hop=hop,
+                   prb1=prb1, prb2=prb2)
+    params = dataclasses.replace(params, first_sym=first_sym, nsym=nsym,
+                                 dmrs_mask=symbols_mask(range(first_sym, first_sym + nsym)))
+    if params.data_res != 0 or not all(1 <= len(params.dmrs_symbols(h)) <= 2 for h in (0, 1)):
+        raise RuntimeError("no data case: the set has data or a hop outside one or two DMRS symbols")
+    return params
+
+
+def no_data(run):
+    run.note("no data")
+    standard_reset(run)
+
+    # Each carrier runs two such bundles and then one with data, back to
+    # back, so the third needs the first one's set again.
+    shapes = [
+        # mcs, nprb, S, L, hop, P1, P2, reps, Zc
+        (3, 2, 0, 2, 1, 0, 5, 1, 12),
+        (5, 6, 0, 2, 0, 3, 3, 2, 16),
+        (1, 1, 11, 3, 1, 10, 2, 2, 12),
+        (11, 3, 5, 3, 0, 4, 4, 4, 8),
+        (13, 4, 12, 2, 1, 7, 0, 3, 12),
+        (14, 5, 0, 3, 1, 0, 6, 2, 20),
+    ]
+    sequences = {}
+    for k in range(len(shapes)):
+        first = no_data_set(k, *shapes[k])
+        second = no_data_set(k, *shapes[(k + 1) % len(shapes)])
+        second = dataclasses.replace(second, reps=shapes[(k + 2) % len(shapes)][7])
+        data = grant(mcs=2 + k, nprb=1 + k % 6, carrier=k, dmrs=(2, 6, 7, 11), zc=16,
+                     prb1=k, prb2=10 - k - k % 6, rnti=0x6B00 + k)
+        sequences[k] = [first, second, data]
+    bundles, _ = back_to_back(run, sequences, {k: 1200 * k + 1 for k in sequences})
+    for k, sequence in sequences.items():
+        for params, bundle in zip(sequence[:2], bundles[k]):
+            packet = bundle.packet
+            fillers = range(params.filler_start, params.filler_start + params.filler_count)
+            if any(value != (127 if p in fillers else 0) for p, value in enumerate(packet)):
+                raise RuntimeError("no data case: the model's packet is not zeros with fillers")
+    quiet_after(run, sequences, [3] * len(shapes) + [0, 0])
+    run.wait_done()
+    run.end()
+    run.watchdog += 80_000
+
+
+# ----------------------------------------------------------------------------
+# Row starts beyond the circular buffer
+# ----------------------------------------------------------------------------
+def expect_mask(run, k, length, checked):
+    """Checks the last expected packet of carrier k at the positions of
+    checked only, and at the padding of its last beat."""
+    flags = [position >= length or position in checked for position in range(8 * ((length + 7) // 8))]
+    words = []
+    for start in range(0, len(flags), 8):
+        words.append(sum(0xFF << (8 * m) for m, flag in enumerate(flags[start:start + 8]) if flag))
+    first = len(run.llr) + 1
+    run.llr.extend(words)
+    run.command(OP_EXPECT_MASK, k, first)
+
+
+def row_starts(run):
+    run.note("row starts")
+    standard_reset(run)
+
+    # Both sets pass the row check, and E exceeds Nv in both, which no msg3
+    # grant does. Their LLRs are therefore checked at the fillers and the
+    # padding only, and the bench notes how many others differ from the
+    # model. Their packet must come before the next bundle's swap.
+    dmrs = (0, 6, 8)
+    wide = dataclasses.replace(grant(mcs=12, nprb=6, carrier=0, dmrs=dmrs, hop=0),
+                               zc=7, filler_start=20, filler_count=49)
+    narrow = dataclasses.replace(grant(mcs=2, nprb=1, carrier=0, dmrs=dmrs, hop=0),
+                                 zc=3, filler_start=0, filler_count=6)
+    if (wide.data_res, narrow.data_res) != (792, 132):
+        raise RuntimeError("row start case: the sets do not have the intended C")
+
+    shapes = [(wide, 1, 0), (narrow, 1, 5), (wide, 3, 3), (narrow, 4, 10), (narrow, 2, 7)]
+    sequences, masks = {}, {}
+    for k, (shape, reps, prb1) in enumerate(shapes):
+        outsized = dataclasses.replace(shape, reps=reps, prb1=prb1, prb2=prb1, dmrs_id=0x155 + 37 * k,
+                                  slot0=(3 + k) % 20, rnti=0x4601 + 0x111 * k, data_id=0x2A + 5 * k,
+                                  llr_gain=24 + 5 * k)
+        if not model.row_spacing_ok(outsized):
+            raise RuntimeError(f"row start case: carrier {k} is refused by the row check")
+        ordinary = grant(mcs=4 + k, nprb=2 + k % 3, carrier=k, dmrs=(2, 6, 7, 11), zc=16, prb1=k,
+                         prb2=8 - k, rnti=0x7C00 + k)
+        sequences[k] = [outsized, 1, ordinary]
+        masks[(k, 0)] = set(range(outsized.filler_start, outsized.filler_start + outsized.filler_count))
+    bundles, markers = back_to_back(run, sequences, {k: 900 * k + 1 for k in sequences}, masks=masks)
+
+    # no stall before the next swap
+    for k in sequences:
+        run.wait_beat(k, markers[k][2] + 1)
+        run.wait_packets(k, 1, timeout=0)
+    quiet_after(run, sequences, [2] * len(shapes) + [0] * 3)
+    run.wait_done()
+    run.end()
+    run.watchdog += 80_000
+
+
+# ----------------------------------------------------------------------------
+# Slot numbers beyond slots a frame
+# ----------------------------------------------------------------------------
+def slot_wrap(run):
+    run.note("slot wrap")
+    standard_reset(run)
+
+    # n_s0, step and slots a frame; the last needs no reduction
+    slots = [(25, 1, 20), (5, 25, 20), (10, 100, 11), (120, 3, 47), (127, 127, 127), (100, 50, 7),
+             (3, 127, 2), (19, 19, 20)]
+    bundles = {}
+    for k, (slot0, step, frame) in enumerate(slots):
+        params = grant(mcs=(3 * k) % 16, nprb=1 + k % 6, carrier=k, dmrs=(2, 6, 7, 11), zc=16,
+                       reps=4, hop=k % 2, prb1=k, prb2=10 - k - k % 6, slot0=slot0, slot_step=step,
+                       slots_per_frame=frame)
+        if not model.row_spacing_ok(params):
+            raise RuntimeError(f"slot wrap case: carrier {k} fails the row check")
+        expected = [(slot0 + rep * step) % frame for rep in range(4)]
+        if [params.slot_number(rep) for rep in range(4)] != expected:
+            raise RuntimeError("slot wrap case: the model's slot numbers are not reduced")
+        program(run, k, params)
+        bundles[k], _ = run_bundle(run, k, params, SHORT_GRID_PRBS)
+    run.go(range(CARRIERS))
+    for k in range(CARRIERS):
+        run.wait_packets(k)
+        run.read(reg(k, REG_TRACKER), bundles[k].tracker_word())
+    quiet_after(run, range(CARRIERS), [1] * CARRIERS)
+    run.wait_done()
+    run.end()
+    run.watchdog += 40_000
+
+
+# ----------------------------------------------------------------------------
+# Shadow writes across the swap's copy
+# ----------------------------------------------------------------------------
+OP_WRITE_AHEAD = 0x22
+OP_EXPECT_MASK = 0x23
+
+
+def write_ahead(run, k, addr, data, lead):
+    run.command(OP_WRITE_AHEAD, k | (addr << 8), data, lead)
+
+
+def partition_view(grid, table, params, width_prbs):
+    """The grid as the partition's set sees it when its PRB register and the
+    grant table's entry disagree: the REs that the table forwards, placed
+    at the set's own PRBs."""
+    grid = np.asarray(grid)
+    view = np.zeros((grid.shape[0], 12 * width_prbs) + grid.shape[2:], dtype=grid.dtype)
+    width = 12 * params.nprb
+    for hop in (0, 1):
+        source, target = 12 * table.hop_prb(hop), 12 * params.hop_prb(hop)
+        for l in params.hop_symbols(hop):
+            view[l, target:target + width] = grid[l, source:source + width]
+    return view
+
+
+def halves(old, new, index):
+    """The two whole values and the two that mix their 16-bit halves."""
+    low, high = 0x0000_FFFF, 0xFFFF_0000
+    old_value, new_value = old.registers()[index], new.registers()[index]
+    mixed = [(new_value & low) | (old_value & high), (old_value & low) | (new_value & high)]
+    fields = model.CarrierParams.from_registers
+    sets = []
+    for value in (old_value, new_value, *mixed):
+        registers = old.registers()
+        registers[index] = value
+        sets.append(dataclasses.replace(old, **{name: getattr(fields(registers), name)
+                                                for name in ("prb1", "prb2", "dmrs_id", "slot0",
+                                                             "slot_step", "slots_per_frame", "rnti",
+                                                             "data_id", "sigma2", "llr_gain")}))
+    return sets
+
+
+def shadow_halves(run):
+    run.note("shadow half")
+    standard_reset(run)
+
+    # Each trial starts the write of the new value a swept number of clk
+    # cycles before the swap RE, the held marker at S = 0 and P1 = 0. Every
+    # value differs in both halves, and a set that mixes them gives a packet
+    # unlike both whole values. A write to GRANT, DMRS, LDPC or FILLER
+    # restarts the row check, so a swap between its halves is refused
+    # anyway, and DMRS_ID and LDPC use one half only. The two ranges of
+    # leads straddle the copy in the simulator (near lead 30) and in
+    # Verilator (near lead 42), which drives APB one pclk cycle later.
+    if any(op in (OP_EXPECT_ALT, OP_SAMPLE, OP_OUTCOMES, OP_DROP_CHECK) for op, *_ in run.commands):
+        raise RuntimeError("shadow halves case: the run already counts race groups")
+    leads = list(range(24, 34)) + list(range(38, 47))
+    base = dict(nprb=3, first_sym=0, nsym=14, dmrs=(2, 6, 7, 11), zc=12, prb1=0, prb2=5, hop=1)
+    registers = [
+        # carrier, register, changes of the old set, changes of the new one, reps
+        (0, REG_EQ, dict(sigma2=0x0025, llr_gain=0x5F), dict(sigma2=0x59E8, llr_gain=0x60), 1),
+        (1, REG_EQ, dict(sigma2=0x0025, llr_gain=0x5F), dict(sigma2=0x59E8, llr_gain=0x60), 1),
+        (2, REG_SCRAMBLE, dict(rnti=0x4C2D, data_id=0x11B), dict(rnti=0x93A6, data_id=0x2E4), 1),
+        (3, REG_PRB, {}, dict(prb1=3, prb2=1), 1),
+        (4, REG_SLOT, dict(slot0=13, slot_step=4, slots_per_frame=20),
+         dict(slot0=10, slot_step=9, slots_per_frame=16), 2),
+        (5, REG_SLOT, dict(slot0=13, slot_step=4, slots_per_frame=20),
+         dict(slot0=10, slot_step=9, slots_per_frame=16), 2),
+    ]
+    trials = {}
+    for group, (k, index, old_fields, new_fields, reps) in enumerate(registers, start=1):
+        old = grant(mcs=12 if k % 2 else 5, carrier=k, reps=reps, **base)
+        old = dataclasses.replace(old, **old_fields)
+        new = dataclasses.replace(old, **new_fields)
+        if index == REG_SLOT:
+            mine = leads[k % 2::2]
+        elif index == REG_EQ:
+            mine = leads[::-1] if k % 2 else leads
+        else:
+            mine = leads
+        program(run, k, old)
+        response = channel.random_channel(run.rng, SHORT_GRID_PRBS)
+        trials[k] = []
+        for lead in mine:
+            # A weak channel can leave two of the four packets equal, so the
+            # channel and the slots are drawn again until all four differ.
+            for attempt in range(20):
+                if attempt:
+                    response = channel.random_channel(run.rng, SHORT_GRID_PRBS)
+                models = [Bundle(params) for params in halves(old, new, index)]
+                grids = [make_grid(run, old, rep, SHORT_GRID_PRBS, channel=response) for rep in range(reps)]
+                for grid in grids:
+                    for bundle in models:
+                        bundle.slot(partition_view(grid, old, bundle.params, 16))
+                packets = [bundle.packet for bundle in models]
+                if all(packets[a] != packets[b] for a in range(4) for b in range(a + 1, 4)):
+                    break
+            else:
+                raise RuntimeError(f"shadow halves case: register {index} gives equal packets")
+            marker = run.slot(k, grids[0], grant=old, hold=True)
+            for grid in grids[1:]:
+                run.slot(k, grid, grant=old)
+            run.expect(k, packets[0], alternative=packets[1], group=group)
+            trials[k].append((reps * len(trials[k]), k, marker, lead, index, old.registers()[index],
+                              new.registers()[index], group))
+
+    # trials round the carriers, a trial of two slots every other round
+    for _, k, marker, lead, index, old_value, new_value, group in sorted(sum(trials.values(), [])):
+        run.wait_beat(k, marker)
+        run.write(reg(k, index), old_value)
+        run.write(COMMIT, 1 << k)
+        run.note(f"r{index} lead {lead}")
+        write_ahead(run, k, reg(k, index), new_value, lead)
+        run.read(reg(k, index), new_value, FIELD_MASKS[index])
+    quiet_after(run, trials, [len(trials.get(k, ())) for k in range(CARRIERS)])
+    for group in range(1, len(registers) + 1):
+        run.outcomes(group)
+    run.wait_done()
+    run.end()
+    run.watchdog += 150_000
+
+
+# ----------------------------------------------------------------------------
+# Parts appended to a run
+# ----------------------------------------------------------------------------
+def tokens_given(run, k):
+    given = 0
+    for op, a, _, _ in run.commands:
+        if op == OP_GO and a >> k & 1:
+            given += 1
+        elif op in (OP_RACE, OP_WRITE_AHEAD) and a & 0x7 == k:
+            given += 1
+    return given
+
+
+def add_part(run, part):
+    """Moves the run's END behind part, which starts from a reset.
+
+    Each stream must have used every token at the end of the run, and the
+    part must hold each stream at its first record. That record is flagged,
+    so that the bench counts the stream as sent for the waits before it.
+    """
+    if run.commands[-1][0] != OP_END:
+        raise RuntimeError(f"{run.name}: the run does not end before its part")
+    run.commands.pop()
+    starts = [len(records) for records in run.streams]
+    for k, records in enumerate(run.streams):
+        holds = sum(record["hold"] for record in records)
+        if tokens_given(run, k) != holds:
+            raise RuntimeError(f"{run.name}: stream {k} leaves tokens for the part")
+
+    part(run)
+    if run.commands[-1][0] != OP_END:
+        raise RuntimeError(f"{run.name}: the part does not end the run")
+    for k, records in enumerate(run.streams):
+        if len(records) > starts[k]:
+            if not records[starts[k]]["hold"]:
+                raise RuntimeError(f"{run.name}: the part does not hold stream {k} at its start")
+            records[starts[k]]["part"] = True
+
+
+def with_parts(case, *parts):
+    def build(seed):
+        run = case(seed)
+        for part in parts:
+            add_part(run, part)
+        return run
+    return build
+
+
 CASES = {
     "workload": case_workload,
-    "swaps": case_swap,
-    "tracker": case_tracker,
+    "swaps": with_parts(case_swap, last_hop),
+    "tracker": with_parts(case_tracker, slot_wrap),
     "reps16": case_reps,
-    "grants": case_grants,
+    "grants": with_parts(case_grants, shadow_halves),
     "backpressure": case_backpressure,
-    "spacing": case_spacing,
+    "spacing": with_parts(case_spacing, row_starts),
     "resets": case_resets,
     "apb_reset": case_apb_reset,
     "refused": case_refuse,
-    "store_limit": case_store_limit,
+    "store_limit": with_parts(case_store_limit, no_data),
     "release_load": case_release_load,
     "release_qam2": case_release_qam2,
     "release_qam4": case_release_qam4,
