#!/usr/bin/env python3
# ============================================================================
# cell_models.py : ASAP7 simulation models for gate-level checks
# ============================================================================
"""Writes ASAP7 cell models for every threshold flavour into a build folder."""

import argparse
import os
import re
import sys

import design_files as files

FLAVOURS = ("R", "L", "SL", "SRAM")
COMBINATIONAL = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                 "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The kit's flip-flops change their outputs in the same time step as their
# clock, so in a run without delays a flop behind a deeper clock branch can
# take its neighbour's new value. Plain models with 10 ps from clock to
# output replace them.
CLOCK_TO_OUTPUT = "0.01"

SEQUENTIAL_BODIES = [
    (r"DFFASRHQNx\d", "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                      "    if (!RESETN) state <= 1'b0;\n"
                      "    else if (!SETN) state <= 1'b1;\n"
                      "    else state <= D;\n"
                      "  assign #{delay} QN = ~state;"),
    (r"DFFHQNx\d", "always @(posedge CLK) state <= D;\n  assign #{delay} QN = ~state;"),
    (r"DFFLQNx\d", "always @(negedge CLK) state <= D;\n  assign #{delay} QN = ~state;"),
    (r"DFFHQx\d", "always @(posedge CLK) state <= D;\n  assign #{delay} Q = state;"),
    (r"DFFLQx\d", "always @(negedge CLK) state <= D;\n  assign #{delay} Q = state;"),
    (r"DHLx\d", "always @* if (CLK) state = D;\n  assign #{delay} Q = state;"),
    (r"DLLx\d", "always @* if (!CLK) state = D;\n  assign #{delay} Q = state;"),
    (r"SDFHx\d", "always @(posedge CLK) state <= SE ? SI : D;\n  assign #{delay} QN = ~state;"),
    (r"SDFLx\d", "always @(negedge CLK) state <= SE ? SI : D;\n  assign #{delay} QN = ~state;"),
    (r"ICGx\w+", "always @* if (!CLK) state = ENA | SE;\n  assign GCLK = CLK & state;"),
]


def renamed(text, flavour):
    return text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)


def write_models(platform, folder):
    """Writes the model files and returns their paths."""
    source = os.path.join(platform, "verilog", "stdcell")
    os.makedirs(folder, exist_ok=True)
    written = []

    # Combinational cells from the kit, once for each flavour
    for name in COMBINATIONAL:
        path = os.path.join(source, name)
        with files.open_text(path) as handle:
            text = handle.read()
        for flavour in FLAVOURS:
            target = os.path.join(folder, name.replace("_RVT_", f"_{flavour}_"))
            with open(target, "w") as out:
                out.write(renamed(text, flavour))
            written.append(target)

    # Sequential cells
    with files.open_text(os.path.join(source, SEQUENTIAL)) as handle:
        headers = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", handle.read(), re.M)
    if not headers:
        raise files.InputError(f"no modules in {SEQUENTIAL}")
    lines = ["`timescale 1ns/1ps", ""]
    for base, ports in headers:
        body = next((text for pattern, text in SEQUENTIAL_BODIES if re.fullmatch(pattern, base)), None)
        if body is None:
            raise files.InputError(f"no model for the sequential cell {base}")
        port_list = [port.strip() for port in ports.split(",")]
        outputs = [port for port in port_list if port in ("Q", "QN", "GCLK")]
        inputs = [port for port in port_list if port not in outputs]
        for flavour in FLAVOURS:
            lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(port_list)});")
            lines.append(f"  output {', '.join(outputs)};")
            lines.append(f"  input {', '.join(inputs)};")
            lines.append("  reg state;")
            lines.append("  " + body.format(delay=CLOCK_TO_OUTPUT))
            lines.append("endmodule")
            lines.append("")
    target = os.path.join(folder, "asap7_sequential.v")
    with open(target, "w") as out:
        out.write("\n".join(lines))
    written.append(target)

    # Physical-only cells, with no function
    masters = files.read_lef(files.platform_lefs(platform))
    lines = []
    for name in sorted(masters):
        if files.kind_of(masters, name) == "physical" and files.threshold_of(name):
            lines.append(f"module {name} ();\nendmodule")
    target = os.path.join(folder, "asap7_physical.v")
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", required=True, help="folder for the models")
    args = parser.parse_args()
    try:
        for path in write_models(args.platform, args.out):
            print(path)
    except (files.InputError, OSError) as error:
        print(f"cell_models: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
