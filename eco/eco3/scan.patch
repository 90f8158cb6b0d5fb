diff --git a/constraints/pusch_top.sdc b/constraints/pusch_top.sdc
index 62e4977..c615502 100644
--- a/constraints/pusch_top.sdc
+++ b/constraints/pusch_top.sdc
@@ -24,6 +24,9 @@ set_clock_uncertainty -hold 8 [get_clocks clk]
 # ----------------------------------------------------------------------------
 # Clock pclk
 # ----------------------------------------------------------------------------
+# In mode shift the tester pulses clk and pclk from one 10 ns source, in
+# phase at their ports, so both clocks take the waveform {0 5000} at their
+# ports and every scan hop between them is a synchronous path.
 create_clock -name pclk -period 10000.0 [get_ports pclk]
 set_clock_uncertainty -setup 27 [get_clocks pclk]
 set_clock_uncertainty -hold 8 [get_clocks pclk]
@@ -50,12 +53,25 @@ set clk_registers  [all_registers -clock clk]
 # The bridge holds its request and data stable while the request crosses a
 # two-flop synchronizer, and the acknowledge and read data likewise, so each
 # bit only has to arrive within one clk period of its neighbours. Hold has no
-# meaning across the asynchronous boundary. The bounds name registers, not
-# clocks, so that ports timed against clk keep their own budgets.
-set_max_delay 889 -ignore_clock_latency -from $pclk_registers -to $clk_registers
-set_max_delay 889 -ignore_clock_latency -from $clk_registers -to $pclk_registers
-set_false_path -hold -from $pclk_registers -to $clk_registers
-set_false_path -hold -from $clk_registers -to $pclk_registers
+# meaning while the two clocks are asynchronous, which is mode func alone.
+# In mode shift they are in phase, and the scan hops between the domains,
+# each through a lock-up latch on the launching clock, keep their setup and
+# hold checks with clock latency. The bounds name registers, not clocks, so
+# that ports timed against clk keep their own budgets.
+if {$mode eq "func"} {
+    set_max_delay 889 -ignore_clock_latency -from $pclk_registers -to $clk_registers
+    set_max_delay 889 -ignore_clock_latency -from $clk_registers -to $pclk_registers
+    set_false_path -hold -from $pclk_registers -to $clk_registers
+    set_false_path -hold -from $clk_registers -to $pclk_registers
+} else {
+    # With scan_en high every flop takes SI, so the data inputs D carry
+    # nothing between the domains in mode shift. Only the hold check of D
+    # is dropped, and SI and the lock-up latches keep theirs.
+    set pclk_data [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "lib_pin_name == D"]
+    set clk_data  [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
+    set_false_path -hold -from $pclk_registers -to $clk_data
+    set_false_path -hold -from $clk_registers -to $pclk_data
+}
 
 # ----------------------------------------------------------------------------
 # On-chip variation
diff --git a/flow/platform.tcl b/flow/platform.tcl
index 9165c4a..08207a1 100644
--- a/flow/platform.tcl
+++ b/flow/platform.tcl
@@ -56,6 +56,7 @@ set tie_high      {TIEHIx1_ASAP7_75t_R H}
 set tie_low       {TIELOx1_ASAP7_75t_R L}
 set port_buffer   BUFx4_ASAP7_75t_R
 set hold_buffer   BUFx2_ASAP7_75t_R
+set lockup_latch  DLLx1_ASAP7_75t_R
 
 # Cells that synthesis and repair leave alone: the smallest sizes crowd the
 # pins, DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates
diff --git a/flow/scan_stitch.tcl b/flow/scan_stitch.tcl
index 83d6f48..29081f3 100644
--- a/flow/scan_stitch.tcl
+++ b/flow/scan_stitch.tcl
@@ -112,7 +112,8 @@ foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -
 # Equal lengths within one, cut only where no synchronizer pair would part.
 # The flip-flops of the other clock domains go into the middle of one chain,
 # so that every chain begins and ends in the main domain, as do the ports and
-# the partitions' chains, and crosses between registers only.
+# the partitions' chains, and crosses between registers only, through a
+# lock-up latch at each change.
 set total [expr {[llength $main_order] + [llength $other_order]}]
 set mixed_chain [expr {$scan_chains / 2}]
 set chains {}
@@ -128,6 +129,9 @@ for {set chain 0} {$chain < $scan_chains} {incr chain} {
         while {$middle > 0 && [dict exists $follower [lindex $piece [expr {$middle - 1}]]]} { incr middle -1 }
         set piece [concat [lrange $piece 0 [expr {$middle - 1}]] $other_order [lrange $piece $middle end]]
     }
+    foreach inst [list [lindex $piece 0] [lindex $piece end]] {
+        if {$domain($inst) ne $main_domain} { error "chain $chain would begin or end in domain $domain($inst)" }
+    }
     lappend chains $piece
     set start $end
 }
@@ -158,6 +162,43 @@ proc drop_unread_ties {net} {
     }
 }
 
+# Where a chain changes clock domain, a latch that is transparent while the
+# launching clock is low passes the last QN of one domain to the first SI of
+# the next. It shares the launching flop's clock net, so that the tree gives
+# both one arrival. It holds the launched value through the high half of the
+# launching clock, so the receiving flop takes the value of the edge before
+# whether its own clock arrives early or late by less than half the shift
+# period, and the latch adds no shift stage.
+set latch_master [[ord::get_db] findMaster $lockup_latch]
+if {$latch_master eq "NULL"} { error "no lock-up latch $lockup_latch in the libraries" }
+proc link_chain {chain domains first_net index latch_master} {
+    set block [ord::get_db_block]
+    set previous $first_net
+    set launch ""
+    set latches 0
+    foreach inst $chain domain $domains {
+        if {$launch ne "" && $domain ne $launch_domain} {
+            set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_$latches]
+            set latch_net [odb::dbNet_create $block scan_lockup_net_${index}_$latches]
+            [$latch findITerm D] connect $previous
+            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
+            [$latch findITerm Q] connect $latch_net
+            lassign [$launch getLocation] x y
+            $latch setLocation $x $y
+            $latch setPlacementStatus PLACED
+            if {[$launch getGroup] ne "NULL"} { [$launch getGroup] addInst $latch }
+            puts "scan stitch: [$latch getName] on $launch_domain between [$launch getName] and [$inst getName]"
+            set previous $latch_net
+            incr latches
+        }
+        [$inst findITerm SI] connect $previous
+        set previous [[$inst findITerm QN] getNet]
+        set launch $inst
+        set launch_domain $domain
+    }
+    return $previous
+}
+
 set index 0
 foreach chain $chains {
     set in_port  [$block findBTerm "scan_in\[$index\]"]
@@ -186,11 +227,7 @@ foreach chain $chains {
         set tail_net [odb::dbNet_create $block scan_tail_net_$index]
         $driver disconnect
         $driver connect $tail_net
-        set previous $tail_net
-        foreach inst $chain {
-            [$inst findITerm SI] connect $previous
-            set previous [[$inst findITerm QN] getNet]
-        }
+        set previous [link_chain $chain [lmap inst $chain { set domain($inst) }] $tail_net $index $latch_master]
         set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
         [$out_buffer findITerm A] connect $previous
         [$out_buffer findITerm Y] connect $out_net
@@ -205,11 +242,7 @@ foreach chain $chains {
         [$in_buffer findITerm Y] connect $head
         place_near $in_buffer $in_port
 
-        set previous $head
-        foreach inst $chain {
-            [$inst findITerm SI] connect $previous
-            set previous [[$inst findITerm QN] getNet]
-        }
+        set previous [link_chain $chain [lmap inst $chain { set domain($inst) }] $head $index $latch_master]
 
         # The port buffer of scan_out takes the last QN in place of the tie
         # cell, or a new buffer replaces the tie cell.
diff --git a/flow/scan_swap.tcl b/flow/scan_swap.tcl
index 4538879..9c53d67 100644
--- a/flow/scan_swap.tcl
+++ b/flow/scan_swap.tcl
@@ -32,9 +32,11 @@ foreach inst [$block getInsts] {
     incr swapped
 }
 
-# Any flip-flop left without a scan twin would break a chain.
+# Any flip-flop left without a scan twin would break a chain. A netlist that
+# arrives stitched keeps its lock-up latches.
 foreach inst [$block getInsts] {
     set master_name [[$inst getMaster] getName]
+    if {[string match scan_lockup_* [$inst getName]]} continue
     if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
         error "[$inst getName] ($master_name) has no scan twin"
     }
diff --git a/scripts/check_floorplan.py b/scripts/check_floorplan.py
index 806583c..6191a5e 100644
--- a/scripts/check_floorplan.py
+++ b/scripts/check_floorplan.py
@@ -12,6 +12,9 @@ import sys
 import tomllib
 
 
+LOCKUP_PREFIX = "scan_lockup_"
+
+
 class InputError(Exception):
     pass
 
@@ -473,6 +476,9 @@ def check_scan(report, settings, design, masters):
     components = design["components"]
     flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
 
+    def is_lockup(name):
+        return name.startswith(LOCKUP_PREFIX) and components[name]["master"].startswith(("DLL", "DHL"))
+
     # Pin to net, for the pins that the chains use.
     net_of = {}
     loads = {}
@@ -503,6 +509,10 @@ def check_scan(report, settings, design, masters):
                     output = net_of.get((component, "Y"))
                     if output:
                         queue.append(output)
+                elif is_lockup(component) and pin == "D":
+                    output = net_of.get((component, "Q"))
+                    if output:
+                        queue.append(output)
         return found
 
     problems = []
@@ -545,7 +555,7 @@ def check_scan(report, settings, design, masters):
         problems.append(f"{len(missing)} scan flip-flops in no chain, such as {sorted(missing)[0]}")
     if lengths and max(lengths) - min(lengths) > max(2, 0.01 * sum(lengths) / len(lengths)):
         problems.append(f"chains not balanced: {' '.join(str(length) for length in lengths)}")
-    plain = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
+    plain = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"]) and not is_lockup(name)]
     if plain:
         problems.append(f"{len(plain)} flip-flops without scan, such as {plain[0]}")
     report.result("scan_chains", not problems,
diff --git a/scripts/checks.mk b/scripts/checks.mk
index bdc3a33..8eefec2 100644
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -353,6 +353,11 @@ check-cases: $(CELL_MODELS) check-set-release-tight check-set-release-shapes-tig
 	$(call four_state,$(CHECKS)/cases/broken_scan/files.f,scan_shift_tb,$(CHECKS)/cases/broken_scan/simulate.log)
 	$(call expect_failure,scan_shift_sim,$(PYTHON) scripts/scan_shift_sim.py judge --work $(CHECKS)/cases/broken_scan \
 	    --simulation-exit $(CHECKS)/cases/broken_scan/simulate.log.exit)
+	$(PYTHON) scripts/scan_shift_sim.py prepare --level unlocked_scan --design designs/pusch_top.json \
+	    --netlist tests/cases/unlocked_scan/netlist.v --cells $(CHECKS)/cells --work $(CHECKS)/cases/unlocked_scan
+	$(call four_state,$(CHECKS)/cases/unlocked_scan/files.f,scan_shift_tb,$(CHECKS)/cases/unlocked_scan/simulate.log)
+	$(call expect_failure,scan_lockup,$(PYTHON) scripts/scan_shift_sim.py judge --work $(CHECKS)/cases/unlocked_scan \
+	    --simulation-exit $(CHECKS)/cases/unlocked_scan/simulate.log.exit)
 	@printf '%s\n' tests/cases/unreset_valid/pusch_carrier.sv scripts/reset_xcheck/pusch_carrier_xcheck.sv \
 	    > $(CHECKS)/cases/unreset_valid.f
 	$(call four_state,$(CHECKS)/cases/unreset_valid.f,pusch_carrier_xcheck,$(CHECKS)/cases/unreset_valid.log)
diff --git a/scripts/scan_shift_sim.py b/scripts/scan_shift_sim.py
index 19028be..c906a59 100644
--- a/scripts/scan_shift_sim.py
+++ b/scripts/scan_shift_sim.py
@@ -15,10 +15,18 @@ import design_files as files
 
 REPEATER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
 INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
-SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
+SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
+LATCH = re.compile(r"^D([HL])Lx\w+_ASAP7_75t_\w+$")
+CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
 PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
 PERIOD_NS = 10
 
+# A flop samples at the edge its name gives (SDFH rising). A lock-up latch
+# closes at the edge opposite its transparent level, DLL at the rising one.
+SAMPLES_AT = {"H": "rising", "L": "falling"}
+CLOSES_AT = {"L": "rising", "H": "falling"}
+OPPOSITE = {"rising": "falling", "falling": "rising"}
+
 
 class Aliases:
     """Nets joined by assign statements."""
@@ -41,7 +49,7 @@ class Aliases:
 
 
 class ChainTracer:
-    """Follows scan_in to scan_out through flops, repeaters and partitions."""
+    """Follows scan_in to scan_out through flops, lock-up latches, repeaters and partitions."""
 
     def __init__(self, module, partitions, scan_in, scan_out):
         self.module = module
@@ -49,12 +57,44 @@ class ChainTracer:
         self.scan_out = scan_out
         self.aliases = Aliases(module)
         self.loads = {}
+        self.drivers = {}
         for index, (master, name, pins) in enumerate(module.instances):
             for pin, bits in pins.items():
                 for position, bit in enumerate(bits):
                     self.loads.setdefault(self.aliases.find(bit), []).append((index, pin, len(bits) - 1 - position))
+            output = "GCLK" if CLOCK_GATE.match(master) else "Y"
+            for bit in pins.get(output, []):
+                self.drivers[self.aliases.find(bit)] = index
         self.outputs = {self.aliases.find(bit): bit for bit in module.bits(scan_out)}
         self.inputs = module.bits(scan_in)
+        self.input_ports = {self.aliases.find(bit): bit for name, direction in module.ports.items()
+                            if direction == "input" for bit in module.bits(name)}
+
+    def clock_source(self, bit):
+        """The input port or inner net behind a clock pin, through repeaters, inverters and clock
+        gates, and whether the path inverts."""
+        net, inverted, seen = self.aliases.find(bit), False, set()
+        while net not in self.input_ports and net in self.drivers and net not in seen:
+            seen.add(net)
+            master, name, pins = self.module.instances[self.drivers[net]]
+            if CLOCK_GATE.match(master):
+                net = self.aliases.find(pins.get("CLK", [net])[0])
+            elif REPEATER.match(master) or INVERTER.match(master):
+                inverted ^= bool(INVERTER.match(master))
+                net = self.aliases.find(pins.get("A", [net])[0])
+            else:
+                break
+        return self.input_ports.get(net, net), inverted
+
+    def clocking(self, index, edges, level):
+        """(source, edge) at which a flop samples or a latch closes."""
+        master, name, pins = self.module.instances[index]
+        clock = pins.get("CLK", [])
+        if len(clock) != 1:
+            raise files.InputError(f"{self.module.name}: {name} has no clock")
+        source, inverted = self.clock_source(clock[0])
+        edge = edges[level]
+        return source, OPPOSITE[edge] if inverted else edge
 
     def next_stop(self, bit):
         """The next chain element behind a net, with the inverters passed."""
@@ -72,6 +112,8 @@ class ChainTracer:
                 master, name, pins = self.module.instances[index]
                 if SCAN_FLOP.match(master) and pin == "SI":
                     stops.append(("flop", index, inversions))
+                elif LATCH.match(master) and pin == "D":
+                    stops.append(("latch", index, inversions))
                 elif master in self.partitions and pin == "scan_in":
                     stops.append(("partition", (index, position), inversions))
                 elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)):
@@ -84,48 +126,104 @@ class ChainTracer:
             raise files.InputError(f"{self.module.name}: net {bit} leads to {places} in the chain")
         return stops[0]
 
+    def partition_clocking(self, index, clocking):
+        """A partition chain's (port, edge) in terms of this module's clocks."""
+        port, edge = clocking
+        master, name, pins = self.module.instances[index]
+        if port not in pins or len(pins[port]) != 1:
+            return f"{name}/{port}", edge
+        source, inverted = self.clock_source(pins[port][0])
+        return source, OPPOSITE[edge] if inverted else edge
+
     def trace(self, chain_summaries, spare=None):
-        """One entry per scan_in bit: flops, inversions, end and the flops passed.
-        Scan flops whose name matches spare must be on no chain."""
+        """One entry per scan_in bit: flops, lock-up latches, inversions, end, and the clocking of
+        its first and last register. Scan flops whose name matches spare must be on no chain.
+        Every change of clock source in a chain must pass exactly one lock-up latch on the
+        launching clock that closes at the launching edge."""
         chains = []
+        problems = []
         visited_flops = set()
+        visited_latches = set()
         visited_partition_chains = set()
         for chain, start in enumerate(reversed(self.inputs)):
-            flops, inversions, net = 0, 0, start
+            flops, latches, inversions, net = 0, 0, 0, start
+            first = launch = None
+            launch_name = ""
+            pending = []
             while True:
                 kind, what, passed = self.next_stop(net)
                 inversions += passed
                 if kind == "port":
-                    chains.append({"chain": chain, "flops": flops, "inversions": inversions, "end": what})
+                    for latch in pending:
+                        problems.append(f"chain {chain}: lock-up latch {latch} has no register behind it")
+                    chains.append({"chain": chain, "flops": flops, "latches": latches, "inversions": inversions,
+                                   "end": what, "first": first, "last": launch})
                     break
+                if kind == "latch":
+                    if what in visited_latches:
+                        raise files.InputError(f"{self.module.name}: a chain loops through "
+                                               f"{self.module.instances[what][1]}")
+                    visited_latches.add(what)
+                    master, name, pins = self.module.instances[what]
+                    closes = self.clocking(what, CLOSES_AT, LATCH.match(master).group(1))
+                    pending.append(name)
+                    if launch is None:
+                        problems.append(f"chain {chain}: lock-up latch {name} has no launching register")
+                    elif closes != launch:
+                        problems.append(f"chain {chain}: lock-up latch {name} closes at the {closes[1]} edge of "
+                                        f"{closes[0]}, behind {launch_name}, which launches at the {launch[1]} "
+                                        f"edge of {launch[0]}")
+                    latches += 1
+                    output = pins.get("Q", [])
+                    if len(output) != 1:
+                        raise files.InputError(f"{self.module.name}: {name} has no Q")
+                    net = output[0]
+                    continue
                 if kind == "flop":
                     if what in visited_flops:
                         raise files.InputError(f"{self.module.name}: a chain loops through "
                                                f"{self.module.instances[what][1]}")
                     visited_flops.add(what)
+                    master, name, pins = self.module.instances[what]
+                    samples = self.clocking(what, SAMPLES_AT, SCAN_FLOP.match(master).group(1))
+                    next_launch = samples
                     flops += 1
                     inversions += 1
-                    output = self.module.instances[what][2].get("QN", [])
+                    output = pins.get("QN", [])
                     if len(output) != 1:
-                        raise files.InputError(f"{self.module.name}: {self.module.instances[what][1]} has no QN")
-                    net = output[0]
-                    continue
-                index, position = what
-                master, name, pins = self.module.instances[index]
-                if (index, position) in visited_partition_chains:
-                    raise files.InputError(f"{self.module.name}: chain {position} of {name} is passed twice")
-                visited_partition_chains.add((index, position))
-                inner = chain_summaries[master][position]
-                flops += inner["flops"]
-                inversions += inner["inversions"]
-                end = int(re.search(r"\[(\d+)\]$", inner["end"]).group(1)) if "[" in inner["end"] else 0
-                outputs = pins.get("scan_out", [])
-                if end >= len(outputs):
-                    raise files.InputError(f"{self.module.name}: {name} has no scan_out bit {end} connected")
-                net = outputs[len(outputs) - 1 - end]
+                        raise files.InputError(f"{self.module.name}: {name} has no QN")
+                    next_net = output[0]
+                else:
+                    index, position = what
+                    master, name, pins = self.module.instances[index]
+                    if (index, position) in visited_partition_chains:
+                        raise files.InputError(f"{self.module.name}: chain {position} of {name} is passed twice")
+                    visited_partition_chains.add((index, position))
+                    inner = chain_summaries[master][position]
+                    if inner["first"] is None:
+                        raise files.InputError(f"{self.module.name}: chain {position} of {name} holds no register")
+                    samples = self.partition_clocking(index, inner["first"])
+                    next_launch = self.partition_clocking(index, inner["last"])
+                    flops += inner["flops"]
+                    latches += inner["latches"]
+                    inversions += inner["inversions"]
+                    end = int(re.search(r"\[(\d+)\]$", inner["end"]).group(1)) if "[" in inner["end"] else 0
+                    outputs = pins.get("scan_out", [])
+                    if end >= len(outputs):
+                        raise files.InputError(f"{self.module.name}: {name} has no scan_out bit {end} connected")
+                    next_net = outputs[len(outputs) - 1 - end]
+                    name = f"{name} chain {position}"
+
+                if launch is not None and samples[0] != launch[0] and not pending:
+                    problems.append(f"chain {chain}: {launch_name} on {launch[0]} feeds {name} on {samples[0]} "
+                                    f"with no lock-up latch")
+                if len(pending) > 1:
+                    problems.append(f"chain {chain}: {len(pending)} lock-up latches in a row before {name}")
+                if first is None:
+                    first = samples
+                launch, launch_name, pending, net = next_launch, name, [], next_net
 
         # Every scan flop and every partition chain is on exactly one chain
-        problems = []
         self.spares = 0
         for index, (master, name, pins) in enumerate(self.module.instances):
             if SCAN_FLOP.match(master) and spare and re.fullmatch(spare, name):
@@ -135,7 +233,7 @@ class ChainTracer:
                     self.spares += 1
             elif SCAN_FLOP.match(master) and index not in visited_flops:
                 problems.append(f"scan flop {name} is on no chain")
-            elif PLAIN_FLOP.match(master):
+            elif PLAIN_FLOP.match(master) and index not in visited_latches:
                 problems.append(f"{name} ({master}) has no scan input")
             elif master in self.partitions:
                 for position in range(len(chain_summaries[master])):
@@ -159,41 +257,68 @@ def port_declarations(module):
     return ports
 
 
-def write_bench(path, module, design, scan_in, scan_out, cycles, work):
-    clocks = [clock["port"] for clock in design["clocks"]]
+def clock_passes(clocks):
+    """Delays of each clock in each pass. The first pass pulses every clock in phase at the ports,
+    as the tester does. Each further clock then runs a quarter period late, and then early, against
+    the others, which the lock-up latch at each change of clock in a chain must absorb."""
+    skew = PERIOD_NS / 4
+    passes = [("in phase", {})]
+    for clock in clocks[1:]:
+        passes.append((f"{clock} {skew:g} ns late", {clock: skew}))
+        passes.append((f"{clock} {skew:g} ns early", {other: skew for other in clocks if other != clock}))
+    return passes
+
+
+def write_bench(path, module, design, scan_in, scan_out, cycles, passes, work):
+    clocks = [clock["port"] for clock in design["clocks"] if clock["port"] in module.ports]
     resets = [design["reset"]] + design.get("more_resets", [])
     idle = {reset["port"]: "1'b1" if reset["active"] == "low" else "1'b0" for reset in resets if reset}
     idle.update({"scan_en": "1'b1", "test_mode": "1'b1"})
-    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
+    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
+             "  reg shift_clock = 1'b0;",
+             f"  always #{PERIOD_NS / 2} shift_clock = ~shift_clock;", ""]
     connections = []
     for direction, name, width in port_declarations(module):
         if direction == "output":
             lines.append(f"  wire {width}{name};")
         elif name in clocks:
+            lines.append(f"  real delay_{name} = 0.0;")
             lines.append(f"  reg {name} = 1'b0;")
-            lines.append(f"  always #{PERIOD_NS / 2} {name} = ~{name};")
+            lines.append(f"  always @(shift_clock) {name} <= #(delay_{name}) shift_clock;")
         elif name == scan_in:
             lines.append(f"  reg {width}{name} = 'x;")
         else:
             lines.append(f"  wire {width}{name} = {idle.get(name, chr(39) + '0')};")
         connections.append(f"    .{name}({name})")
     width = len(module.bits(scan_in))
+    settings = []
+    for number, (label, delays) in enumerate(passes):
+        settings.append(f"        {number}: begin")
+        settings += [f"          delay_{clock} = {delays.get(clock, 0.0):.3f};" for clock in clocks]
+        settings.append("        end")
     lines += ["",
               f"  {module.name} dut (",
               ",\n".join(connections),
               "  );",
               "",
-              f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
+              f"  reg [{width - 1}:0] pattern [0:{len(passes) * cycles - 1}];",
+              "  integer pass;",
               "  integer cycle;",
               "  integer log;",
               "",
               "  initial begin",
               f'    $readmemb("{os.path.join(work, "pattern.txt")}", pattern);',
               f'    log = $fopen("{os.path.join(work, "shift.txt")}", "w");',
-              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
-              f"      @(negedge {clocks[0]});",
-              f'      $fdisplay(log, "%b", {scan_out});',
-              f"      {scan_in} = pattern[cycle];",
+              f"    for (pass = 0; pass < {len(passes)}; pass = pass + 1) begin",
+              "      case (pass)",
+              *settings,
+              "      endcase",
+              f"      repeat (4) @(negedge {clocks[0]});",
+              f"      for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
+              f"        @(negedge {clocks[0]});",
+              f'        $fdisplay(log, "%b", {scan_out});',
+              f"        {scan_in} = pattern[pass * {cycles} + cycle];",
+              "      end",
               "    end",
               "    $fclose(log);",
               "    $finish;",
@@ -239,26 +364,29 @@ def prepare(args):
         problems.append("a chain holds no flip-flop")
 
     cycles = max(chain["flops"] for chain in chains) + args.margin
+    passes = clock_passes([clock["port"] for clock in design["clocks"] if clock["port"] in top.ports])
     generator = random.Random(7)
-    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
+    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(len(passes) * cycles)]
     with open(os.path.join(work, "pattern.txt"), "w") as out:
         for row in pattern:
             out.write("".join(str(bit) for bit in reversed(row)) + "\n")
-    write_bench(os.path.join(work, "scan_shift_tb.v"), top, design, args.scan_in, args.scan_out, cycles, work)
+    write_bench(os.path.join(work, "scan_shift_tb.v"), top, design, args.scan_in, args.scan_out, cycles, passes, work)
     models = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells) if name.endswith(".v"))
     if not models:
         raise files.InputError(f"no cell models in {args.cells}")
     with open(os.path.join(work, "files.f"), "w") as out:
         out.write("\n".join([os.path.join(work, "scan_shift_tb.v")] + args.netlist + args.macro_model + models) + "\n")
     with open(os.path.join(work, "chains.json"), "w") as out:
-        json.dump({"level": args.level, "cycles": cycles, "chains": chains, "problems": problems}, out, indent=1)
-    print(f"scan_shift_sim: {len(chains)} chains of {args.level} traced, {cycles} cycles to shift"
+        json.dump({"level": args.level, "cycles": cycles, "passes": [label for label, _ in passes],
+                   "chains": chains, "problems": problems}, out, indent=1)
+    print(f"scan_shift_sim: {len(chains)} chains of {args.level} traced, {sum(c['latches'] for c in chains)} "
+          f"lock-up latches, {len(passes)} passes of {cycles} cycles to shift"
           + (f", {spares} spare flops off the chains in each module's netlist" if args.spare else ""))
     return 0
 
 
 def judge(args):
-    """Compares what came out of each chain with what went in."""
+    """Compares what came out of each chain with what went in, in every pass."""
     work = os.path.abspath(args.work)
     with files.open_text(args.simulation_exit) as handle:
         status = handle.read().strip()
@@ -266,35 +394,40 @@ def judge(args):
         raise files.InputError(f"the simulation ended with exit {status}")
     with files.open_text(os.path.join(work, "chains.json")) as handle:
         traced = json.load(handle)
-    chains, cycles = traced["chains"], traced["cycles"]
+    chains, cycles, passes = traced["chains"], traced["cycles"], traced["passes"]
     with files.open_text(os.path.join(work, "pattern.txt")) as handle:
         pattern = [[int(bit) for bit in reversed(line.strip())] for line in handle if line.strip()]
     with files.open_text(os.path.join(work, "shift.txt")) as handle:
         observed = [line.strip()[::-1] for line in handle if line.strip()]
-    if len(observed) != cycles or any(len(row) != len(chains) for row in observed):
-        raise files.InputError(f"{len(observed)} cycles recorded of {cycles}")
+    if len(observed) != len(passes) * cycles or any(len(row) != len(chains) for row in observed):
+        raise files.InputError(f"{len(observed)} cycles recorded of {len(passes) * cycles}")
 
-    print(f"{'chain':>5} {'flops':>7} {'inversions':>10} {'polarity':>9} {'compared':>9} {'wrong':>6} "
-          f"{'unknown':>8}  result")
+    label_width = max(len(label) for label in passes)
+    print(f"{'clocks':<{label_width}} {'chain':>5} {'flops':>7} {'latches':>7} {'inversions':>10} "
+          f"{'polarity':>9} {'compared':>9} {'wrong':>6} {'unknown':>8}  result")
     failed = 0
-    for chain in chains:
-        length, inverted = chain["flops"], chain["inversions"] % 2
-        wrong = unknown = 0
-        for cycle in range(length, cycles):
-            bit = observed[cycle][chain["chain"]]
-            if bit not in "01":
-                unknown += 1
-            elif int(bit) != pattern[cycle - length][chain["chain"]] ^ inverted:
-                wrong += 1
-        verdict = "pass" if wrong == 0 and unknown == 0 else "FAIL"
-        failed += verdict == "FAIL"
-        print(f"{chain['chain']:>5} {length:>7} {chain['inversions']:>10} {'inverted' if inverted else 'same':>9} "
-              f"{cycles - length:>9} {wrong:>6} {unknown:>8}  {verdict}")
+    for number, label in enumerate(passes):
+        offset = number * cycles
+        for chain in chains:
+            length, inverted = chain["flops"], chain["inversions"] % 2
+            wrong = unknown = 0
+            for cycle in range(length, cycles):
+                bit = observed[offset + cycle][chain["chain"]]
+                if bit not in "01":
+                    unknown += 1
+                elif int(bit) != pattern[offset + cycle - length][chain["chain"]] ^ inverted:
+                    wrong += 1
+            verdict = "pass" if wrong == 0 and unknown == 0 else "FAIL"
+            failed += verdict == "FAIL"
+            print(f"{label:<{label_width}} {chain['chain']:>5} {length:>7} {chain['latches']:>7} "
+                  f"{chain['inversions']:>10} {'inverted' if inverted else 'same':>9} "
+                  f"{cycles - length:>9} {wrong:>6} {unknown:>8}  {verdict}")
     for problem in traced["problems"][:20]:
         print(f"  {problem}")
     failed += bool(traced["problems"])
     print(f"scan_shift_sim: {'FAIL' if failed else 'pass'} ({traced['level']}, {len(chains)} chains, "
-          f"{sum(chain['flops'] for chain in chains)} flops, {cycles} cycles at {PERIOD_NS} ns)")
+          f"{sum(chain['flops'] for chain in chains)} flops, {sum(chain['latches'] for chain in chains)} "
+          f"lock-up latches, {len(passes)} x {cycles} cycles at {PERIOD_NS} ns)")
     return 1 if failed else 0
 
 
diff --git a/tests/cases/unlocked_scan/netlist.v b/tests/cases/unlocked_scan/netlist.v
new file mode 100644
index 0000000..3ca9bff
--- /dev/null
+++ b/tests/cases/unlocked_scan/netlist.v
@@ -0,0 +1,33 @@
+// ============================================================================
+// netlist.v : a chain that crosses from clk to pclk with no lock-up latch
+// ============================================================================
+module unlocked_scan (clk, pclk, rst_n, presetn, data, scan_en, test_mode, scan_in, scan_out);
+  input clk;
+  input pclk;
+  input rst_n;
+  input presetn;
+  input data;
+  input scan_en;
+  input test_mode;
+  input [1:0] scan_in;
+  output [1:0] scan_out;
+  wire [7:0] q;
+  wire clk_leaf;
+  wire pclk_leaf;
+  wire gated_clk;
+
+  BUFx4_ASAP7_75t_R clk_buffer (.A(clk), .Y(clk_leaf));
+  BUFx4_ASAP7_75t_R pclk_buffer (.A(pclk), .Y(pclk_leaf));
+  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_leaf), .ENA(data), .SE(test_mode), .GCLK(gated_clk));
+
+  SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk_leaf), .D(data), .QN(q[0]), .SE(scan_en), .SI(scan_in[0]));
+  SDFHx1_ASAP7_75t_L flop_1 (.CLK(gated_clk), .D(q[0]), .QN(q[1]), .SE(scan_en), .SI(q[0]));
+  SDFHx1_ASAP7_75t_L flop_2 (.CLK(pclk_leaf), .D(q[1]), .QN(q[2]), .SE(scan_en), .SI(q[1]));
+  SDFHx1_ASAP7_75t_L flop_3 (.CLK(pclk_leaf), .D(q[2]), .QN(q[3]), .SE(scan_en), .SI(q[2]));
+  SDFHx1_ASAP7_75t_L flop_4 (.CLK(clk_leaf), .D(q[3]), .QN(q[4]), .SE(scan_en), .SI(q[3]));
+  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q[4]), .Y(scan_out[0]));
+
+  SDFHx1_ASAP7_75t_L flop_5 (.CLK(clk_leaf), .D(data), .QN(q[5]), .SE(scan_en), .SI(scan_in[1]));
+  SDFHx1_ASAP7_75t_L flop_6 (.CLK(clk_leaf), .D(q[5]), .QN(q[6]), .SE(scan_en), .SI(q[5]));
+  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q[6]), .Y(scan_out[1]));
+endmodule
