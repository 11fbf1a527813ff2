# Mutant equivalence proofs

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# Dispatcher and flow table with the flow table's macros, and the state that
# the invariants of the wake proof name
WAKE_MEMORIES = {
    "extra": ["tests/mutants/flow_dispatch.sv"],
    "package": "rtl/firefinch_pkg.sv",
    "model": "models/fakeram_256x64.sv",
    "module": "fakeram_256x64",
    "cells": [f"u_flow_table.g_macro[{m}].u_sram.u_macro" for m in range(4)],
    "tie": {"test_mode": "1'b0"},
    "reset": "rst_n",
    "invariants": "tests/mutants/wake_invariants.svh",
    "watch": {
        "waiting": "u_dispatcher.waiting",
        "source": "u_dispatcher.source",
        "source_index": "u_dispatcher.source_index",
        "update_valid": "u_dispatcher.update_valid",
        "update_complete": "u_dispatcher.update_complete",
        "update_flow": "u_dispatcher.update_flow",
        "deferred_valid": "u_dispatcher.deferred_valid",
        "deferred_wake": "u_dispatcher.deferred_wake",
        "deferred_count": "u_dispatcher.deferred_count",
        **{f"entry_{k}": f"u_dispatcher.g_deferred[{k}].value" for k in range(8)},
        "read_pending": "u_flow_table.read_pending",
        "write_pending": "u_flow_table.write_pending",
        "write_word": "u_flow_table.write_word",
        "result_valid": "u_flow_table.result_valid",
        "result_busy": "u_flow_table.result_busy",
        "sweep_active": "u_flow_table.sweep_active",
    },
    "watch_gate": {"gate_wake": "u_dispatcher.deferred_wake"},
    # compared by the invariants instead
    "loose": ["u_dispatcher.deferred_wake"],
    "depth": 2,
}

# Each mutant names the module whose ports the proof compares and the line that
# sign-off mutated. A mutant of a module that stands once is rebuilt in a copy
# of its file; one that sign-off placed in a single instance is rebuilt in the
# flattened netlist, on the multiplexer that loads the named register.
MUTANTS = {
    "match_merge_fifo_count": {
        "top": "match_merge",
        "file": "rtl/match_merge.sv",
        "line": 127,
        "old": "(fifo_count != 8'(FIFO_DEPTH))",
        "new": "({fifo_count[7], 1'b0, fifo_count[5:0]} != 8'(FIFO_DEPTH))",
    },
    "dispatcher_wake": {
        "top": "firefinch_dfa",
        "file": "rtl/dispatcher.sv",
        "line": 337,
        "old": "deferred_wake <= deferred_wake & ~wake_match;",
        "new": "deferred_wake <= deferred_wake & (~wake_match ^ 8'd1);",
    },
    "partition_fill_word": {
        "top": "firefinch_dfa",
        "file": "rtl/lookup_partition.sv",
        "line": 599,
        "old": "if (|request_taken) begin",
        "register": "u_partition_1.fill_req_word",
    },

    # split proof of partition_fill_word, its two parts and their controls
    "partition_fill_word_split": {
        "parts": ["partition_fill_word_fanout", "partition_fill_word_ports", "partition_fill_word_buffer"],
    },
    "partition_fill_word_fanout": {
        "top": "firefinch_dfa",
        "file": "rtl/firefinch_dfa.sv",
        "line": 422,
        "old": ".fill_req_word    (fill_req_word[1*2 +: 2]),",
        "fanout": {"wire": "fill_req_word", "bits": [2, 3],
                   "driver": ("u_partition_1", "fill_req_word"), "reader": ("u_packet_buffer", "fill_req_word")},
    },
    "partition_fill_word_ports": {
        "top": "lookup_partition",
        "file": "rtl/lookup_partition.sv",
        "line": 599,
        "old": "if (|request_taken) begin",
        "register": "fill_req_word",
        "mask": {"port": "fill_req_word", "valid": "fill_req_valid", "level": 1},
    },
    # Test mode opens the clock gate of every request queue entry, so the queues
    # take request_in in every cycle. The buffer part is proved with test_mode
    # low; partition_fill_word_buffer_test_mode leaves it free and fails.
    "partition_fill_word_buffer": {
        "top": "packet_buffer",
        "file": "rtl/packet_buffer.sv",
        "line": 181,
        "old": "fill_req_word[p*2 +: 2]",
        "relax": {"port": "fill_req_word", "low": 2, "width": 2, "valid": "fill_req_valid", "bit": 1, "level": 0},
        "tie": {"test_mode": "1'b0"},
    },
    "partition_fill_word_buffer_test_mode": {
        "top": "packet_buffer",
        "file": "rtl/packet_buffer.sv",
        "line": 181,
        "old": "fill_req_word[p*2 +: 2]",
        "relax": {"port": "fill_req_word", "low": 2, "width": 2, "valid": "fill_req_valid", "bit": 1, "level": 0},
    },
    "control_fanout_disp_lane": {
        "top": "firefinch_dfa",
        "file": "rtl/firefinch_dfa.sv",
        "line": 422,
        "old": ".fill_req_word    (fill_req_word[1*2 +: 2]),",
        "fanout": {"wire": "disp_lane", "bits": [0],
                   "driver": ("u_dispatcher", "disp_lane"), "reader": ("u_partition_1", "disp_lane")},
    },
    "control_ports_mask_low": {
        "top": "lookup_partition",
        "file": "rtl/lookup_partition.sv",
        "line": 599,
        "old": "if (|request_taken) begin",
        "register": "fill_req_word",
        "mask": {"port": "fill_req_word", "valid": "fill_req_valid", "level": 0},
    },
    "control_ports_word_inverted": {
        "top": "lookup_partition",
        "file": "rtl/lookup_partition.sv",
        "line": 604,
        "old": "fill_req_word <= request_word[0] | request_word[1];",
        "new": "fill_req_word <= ~(request_word[0] | request_word[1]);",
        "mask": {"port": "fill_req_word", "valid": "fill_req_valid", "level": 1},
    },
    # The flow records decide this mutant, so the flow table's macros are
    # modelled: both sides share one model of each macro, written by the
    # original, and the proof asserts that the mutant drives the same pins.
    "dispatcher_wake_memories": {
        "top": "flow_dispatch",
        "file": "rtl/dispatcher.sv",
        "line": 337,
        "old": "deferred_wake <= deferred_wake & ~wake_match;",
        "new": "deferred_wake <= deferred_wake & (~wake_match ^ 8'd1);",
        "memories": WAKE_MEMORIES,
    },
    # A deferred update that clears the wake flag of entry 0 only leaves a
    # newer entry of the same flow woken, which then reads its flow busy.
    # Compared at the outputs and macro pins only, without invariants, so
    # that the base case has to find a real difference.
    "control_wake_memories_first_only": {
        "top": "flow_dispatch",
        "file": "rtl/dispatcher.sv",
        "line": 337,
        "old": "deferred_wake <= deferred_wake & ~wake_match;",
        "new": "deferred_wake <= deferred_wake & ~(wake_match & 8'd1);",
        "memories": {**WAKE_MEMORIES, "invariants": None, "depth": 20},
    },
    "control_buffer_relax_high": {
        "top": "packet_buffer",
        "file": "rtl/packet_buffer.sv",
        "line": 181,
        "old": "fill_req_word[p*2 +: 2]",
        "relax": {"port": "fill_req_word", "low": 2, "width": 2, "valid": "fill_req_valid", "bit": 1, "level": 1},
        "tie": {"test_mode": "1'b0"},
    },
}


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def run(command, log, cwd):
    print(f"prove: {' '.join(str(part) for part in command)}", flush=True)
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def check_source(spec):
    line = (ROOT / spec["file"]).read_text().split("\n")[spec["line"] - 1]
    if spec["old"] not in line:
        sys.exit(f"prove: {spec['file']}:{spec['line']} no longer holds {spec['old']!r}")


def read_script(top, files, flatten=True):
    # read the RTL as sign-off does, with the macros as boxes and the clock gate as its cell
    names = " ".join(str(path) for path in files)
    keep = "" if flatten else "--keep-hierarchy "
    return (f"read_verilog -sv -lib {HERE / 'boxes.v'}\n"
            f"read_verilog -sv {HERE / 'cells.v'}\n"
            f"read_slang --top {top} {keep}--single-unit --compat vcs --ignore-timing --ignore-assertions "
            f"--unroll-limit 100000 -I{ROOT / 'rtl'} {names}\n"
            f"hierarchy -top {top}\n"
            "proc\n" +
            ("flatten\n" if flatten else "") +
            "opt_clean\n")


def find_load_mux(spec, files, work):
    # name the multiplexer whose select loads the register
    script = work / "find.ys"
    script.write_text(read_script(spec["top"], files) +
                      f"select -write mux.txt w:{spec['register']} %ci1 %ci1:+$dff[D] %ci1 t:$mux %i\n")
    if run(["yosys", "-q", "-s", script.name], work / "find.log", work) != 0:
        sys.exit(f"prove: reading the design failed, see {work / 'find.log'}")
    cells = [line.split("/", 1)[1] for line in (work / "mux.txt").read_text().split()]
    if len(cells) != 1:
        sys.exit(f"prove: expected one multiplexer loading {spec['register']}, found {cells}")
    return cells[0]


def build_side(side, files, top, work, mutation=""):
    script = work / f"{side}.ys"
    script.write_text(read_script(top, files) + mutation +
                      "expose -evert t:fake*\n"
                      f"rename {top} {side}\n"
                      f"write_rtlil {side}.il\n")
    return run(["yosys", "-q", "-s", script.name], work / f"{side}.log", work)


def read_ports(path, module):
    # ports of one module in an RTLIL file, as (name, direction, width)
    ports = []
    inside = False
    for line in path.read_text().split("\n"):
        words = line.split()
        if words[:1] == ["module"]:
            inside = words[1] == "\\" + module
        elif words[:1] == ["end"]:
            inside = False
        elif inside and words[:1] == ["wire"] and ("input" in words or "output" in words):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            ports.append((words[-1][1:], "input" if "input" in words else "output", width))
    return ports


def escape(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


def write_wrappers(spec, work):
    # Wrap each side so that the miter compares what the split proof needs: a
    # masked output is compared only while its valid has the given level, and a
    # relaxed input is a free input on the mutated side while its valid has the
    # given level.
    mask = spec.get("mask")
    relax = spec.get("relax")
    tie = spec.get("tie", {})
    text = []
    for side in ("gold", "gate"):
        ports = read_ports(work / f"{side}.il", side)
        widths = {name: width for name, _, width in ports}
        declarations = [f"  {direction} [{width - 1}:0] {escape(name)}" for name, direction, width in ports]
        if relax:
            declarations.append(f"  input [{relax['width'] - 1}:0] {relax['port']}_free")
        connections = []
        body = []
        for name, _, width in ports:
            if tie and name in tie:
                connections.append(f"    .{escape(name)}({tie[name]})")
            elif mask and name == mask["port"]:
                connections.append(f"    .{escape(name)}({name}_core)")
                body.append(f"  wire [{width - 1}:0] {name}_core;")
                body.append(f"  assign {name} = ({mask['valid']} == 1'b{mask['level']}) ? {name}_core : '0;")
            elif relax and side == "gate" and name == relax["port"]:
                low, high = relax["low"], relax["low"] + relax["width"]
                field = f"{name}[{high - 1}:{low}]"
                valid = f"{relax['valid']}[{relax['bit']}]"
                parts = [f"{name}[{width - 1}:{high}]"] if high < width else []
                parts.append(f"(({valid} == 1'b{relax['level']}) ? {name}_free : {field})")
                parts += [f"{name}[{low - 1}:0]"] if low > 0 else []
                connections.append(f"    .{escape(name)}({name}_core)")
                body.append(f"  wire [{width - 1}:0] {name}_core = {{{', '.join(parts)}}};")
            else:
                connections.append(f"    .{escape(name)}({escape(name)})")
        if mask and mask["valid"] not in widths:
            sys.exit(f"prove: {side} has no port {mask['valid']}")
        text.append(f"module {side}_wrap (\n" + ",\n".join(declarations) + "\n);\n")
        text += body
        text.append(f"  {side} core (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    (work / "wrap.v").write_text("\n".join(text) + "\n")


def check_fanout(spec, files, work):
    # Read the top with its hierarchy and list every cell port and top port on
    # the named wire bits. The split proof needs one driver and one reader, each
    # an instance without parameters, so that the module read on its own is the
    # instance.
    fanout = spec["fanout"]
    (work / "fanout.ys").write_text(read_script(spec["top"], files, flatten=False) + "write_json fanout.json\n")
    if run(["yosys", "-q", "-s", "fanout.ys"], work / "fanout.log", work) != 0:
        sys.exit(f"prove: reading the design failed, see {work / 'fanout.log'}")
    module = json.loads((work / "fanout.json").read_text())["modules"][spec["top"]]
    wire = module["netnames"][fanout["wire"]]["bits"]
    bits = {wire[i] for i in fanout["bits"]}

    found = []
    for cell_name, cell in module["cells"].items():
        for port, connection in cell["connections"].items():
            if bits & set(connection):
                direction = cell.get("port_directions", {}).get(port, "unknown")
                found.append((cell_name, cell["type"], port, direction, bool(cell.get("parameters"))))
                print(f"prove: {fanout['wire']} bits {fanout['bits']} on {cell_name}.{port} "
                      f"({cell['type']}, {direction})", flush=True)
    for port, info in module["ports"].items():
        if bits & set(info["bits"]):
            found.append((port, "port", port, info["direction"], False))
            print(f"prove: {fanout['wire']} bits {fanout['bits']} on port {port}", flush=True)

    driver, reader = fanout["driver"], fanout["reader"]
    expected = sorted([(driver[0], "output", driver[1]), (reader[0], "input", reader[1])])
    seen = sorted((cell, direction, port) for cell, _, port, direction, _ in found)
    plain = all(not parameters for _, _, _, _, parameters in found)
    return seen == expected and plain


def build_and_prove(name, spec, work, seconds):
    files = design_files()

    # rebuild the mutant
    gate_files = files
    mutation = ""
    if "new" in spec:
        mutated = work / pathlib.Path(spec["file"]).name
        text = (ROOT / spec["file"]).read_text().split("\n")
        text[spec["line"] - 1] = text[spec["line"] - 1].replace(spec["old"], spec["new"])
        mutated.write_text("\n".join(text))
        gate_files = [mutated if path == ROOT / spec["file"] else path for path in files]
        print(f"prove: {name}: {spec['file']}:{spec['line']} becomes {spec['new']!r}", flush=True)
    elif "register" in spec:
        cell = find_load_mux(spec, files, work)
        mutation = f"mutate -mode const1 -module {spec['top']} -cell {cell} -port S -portbit 0\n"
        print(f"prove: {name}: select of {cell}, which loads {spec['register']}, stuck at 1", flush=True)
    else:
        print(f"prove: {name}: both sides read the same RTL of {spec['top']}", flush=True)

    # build both sides and the miter
    # The macros become ports: their pins are compared and their read data is one
    # free input to both sides, so the proof holds for any contents.
    if build_side("gold", files, spec["top"], work) != 0:
        sys.exit(f"prove: reading the original design failed, see {work / 'gold.log'}")
    if build_side("gate", gate_files, spec["top"], work, mutation) != 0:
        sys.exit(f"prove: reading the mutated design failed, see {work / 'gate.log'}")
    wrapped = any(key in spec for key in ("mask", "relax", "tie"))
    if wrapped:
        write_wrappers(spec, work)
    if "mask" in spec:
        mask = spec["mask"]
        print(f"prove: {name}: {mask['port']} compared only while {mask['valid']} is {mask['level']}", flush=True)
    if "relax" in spec:
        relax = spec["relax"]
        field = f"{relax['port']}[{relax['low'] + relax['width'] - 1}:{relax['low']}]"
        print(f"prove: {name}: {field} free on the mutated side while {relax['valid']}[{relax['bit']}] "
              f"is {relax['level']}", flush=True)
    for port, value in spec.get("tie", {}).items():
        print(f"prove: {name}: {port} held at {value} on both sides", flush=True)
    sides = "gold_wrap gate_wrap" if wrapped else "gold gate"
    (work / "miter.ys").write_text(
        "read_rtlil gold.il\n"
        "read_rtlil gate.il\n" +
        ("read_verilog -sv wrap.v\n" if wrapped else "") +
        f"miter -equiv -flatten -make_assert -ignore_gold_x {sides} miter\n"
        "hierarchy -top miter\n"
        "memory_map\n"
        "opt_clean\n"
        "setundef -zero -undriven\n"
        "clk2fflogic\n"
        "setundef -init -zero\n"
        "async2sync\n"
        "techmap\n"
        "opt -fast\n"
        "setundef -zero\n"
        "aigmap\n"
        "opt_clean\n"
        "write_aiger -zinit miter.aig\n")
    if run(["yosys", "-q", "-s", "miter.ys"], work / "miter.log", work) != 0:
        sys.exit(f"prove: building the miter failed, see {work / 'miter.log'}")

    # prove that no input sequence from a start of zeros tells the two apart
    code = run(["timeout", str(seconds + 60), "yosys-abc", "-c",
                f"read_aiger miter.aig; print_stats; dprove -v -T {seconds}"], work / "abc.log", work)
    text = (work / "abc.log").read_text()
    for line in text.split("\n"):
        line = re.sub(r"\x1b\[[0-9;]*m", "", line)
        if line.startswith("miter "):
            print(f"prove: {name}: {' '.join(line.split())}", flush=True)
    if "not equivalent" in text.lower():
        print(f"prove: {name}: the prover found an input sequence that tells the two apart", flush=True)
    return code == 0 and "Networks are equivalent" in text


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def build_memory_side(side, files, top, memories, work):
    # The clock gate cell, a latch and an AND gate, becomes the enable of the
    # flops behind it, as the single clock of the SMT model needs. The macros
    # become ports and every flop an output.
    script = work / f"{side}.ys"
    script.write_text(read_script(top, files) +
                      "formalff -declockgate\n"
                      "memory\n"
                      "opt_clean\n"
                      "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$_DLATCH*\n"
                      f"expose -evert t:{memories['module']}\n"
                      "expose -dff\n"
                      f"hierarchy -top {top}\n"
                      "delete =A:blackbox\n"
                      f"rename {top} {side}\n"
                      f"write_rtlil {side}.il\n")
    return run(["yosys", "-q", "-s", script.name], work / f"{side}.log", work)


def write_harness(memories, work, related):
    # Both sides take the same inputs and share one model of each macro, which
    # the original drives. The outputs and the mutant's macro pins are compared
    # in every cycle; while the pins agree, the shared model holds what the
    # mutant's own macros would hold. With related states every flop of the
    # mutant equals the original's, except those that the invariants compare.
    ports = read_ports(work / "gold.il", "gold")
    if ports != read_ports(work / "gate.il", "gate"):
        sys.exit("prove: the two sides have different ports")
    cells = memories["cells"]
    tie = memories.get("tie", {})
    pins = {f"{cell}.{pin}" for cell in cells for pin in ("clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out")}
    widths = {name: width for name, _, width in ports}
    inputs = [(name, width) for name, direction, width in ports
              if direction == "input" and name not in pins and name not in tie]
    outputs = [name for name, direction, _ in ports if direction == "output" and "." not in name]
    states = [name for name, direction, _ in ports if direction == "output" and "." in name and name not in pins]

    lines = ["// Original and mutant on one model of the macros", "",
             "module memory_miter ("]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {sanitize(name)}"
                            for name, width in inputs + [("zero_start", 1)]))
    lines += [");", ""]
    for name, direction, width in ports:
        if not (direction == "input" and name not in pins):
            lines.append(f"  logic [{width - 1}:0] gold_{sanitize(name)};")
            lines.append(f"  logic [{width - 1}:0] gate_{sanitize(name)};")
    for side in ("gold", "gate"):
        connections = []
        for name, direction, _ in ports:
            if name in tie:
                value = tie[name]
            elif direction == "input" and name not in pins:
                value = sanitize(name)
            else:
                value = f"{side}_{sanitize(name)}"
            connections.append(f"    .{escape(name)}({value})")
        lines += ["", f"  {side} u_{side} (", ",\n".join(connections), "  );"]

    lines += ["", "  // macros, driven by the original"]
    for m, cell in enumerate(cells):
        pin = {p: f"gold_{sanitize(f'{cell}.{p}')}" for p in ("clk", "ce_in", "we_in", "addr_in", "wd_in")}
        read = sanitize(f"{cell}.rd_out")
        lines += [f"  logic [63:0] macro_read_{m};",
                  f"  {memories['module']} u_macro_{m} (",
                  ",\n".join(f"    .{p}({pin[p]})" for p in ("clk", "ce_in", "we_in", "addr_in", "wd_in")) + ",",
                  f"    .rd_out(macro_read_{m})",
                  "  );",
                  f"  assign gold_{read} = macro_read_{m};",
                  f"  assign gate_{read} = macro_read_{m};"]

    lines += ["", "  // watched state"]
    for alias, name in memories.get("watch", {}).items():
        lines.append(f"  wire [{widths[name] - 1}:0] {alias} = gold_{sanitize(name)};")
    for alias, name in memories.get("watch_gate", {}).items():
        lines.append(f"  wire [{widths[name] - 1}:0] {alias} = gate_{sanitize(name)};")

    # Both sides start in one state: every flop at zero, as in the other
    # proofs, or any state that the first cycle resets. The invariants hold
    # from the second cycle.
    reset = memories["reset"]
    lines += ["", "  // first cycle",
              "  logic started = 1'b0;",
              "  always_ff @(posedge clk) begin",
              "    started <= 1'b1;",
              "  end",
              "  always_comb begin",
              "    if (!started) begin",
              "      if (zero_start) begin"]
    lines += [f"        assume (gold_{sanitize(name)} == '0);" for name in states]
    lines += ["      end else begin",
              f"        assume ({sanitize(reset)} == 1'b0);",
              "      end"]
    lines += [f"      assume (gate_{sanitize(name)} == gold_{sanitize(name)});" for name in states]
    lines += ["    end", "  end"]

    compared = outputs + [name for name in pins if not name.endswith(".rd_out")]
    if related:
        compared += [name for name in states if name not in memories.get("loose", [])]
    lines += ["", "  // compare", "  always_comb begin"]
    lines += [f"    assert (gate_{sanitize(name)} == gold_{sanitize(name)});" for name in compared]
    lines.append("  end")
    if related:
        lines += ["", f"`include \"{pathlib.Path(memories['invariants']).name}\"", ""]
    lines += ["endmodule", ""]
    (work / "memory_miter.sv").write_text("\n".join(lines))
    return len(outputs), len(compared) - len(outputs)


def check_flops(work, side):
    # Every flop must be a port, so that the start and the compare cover it,
    # and must take the ungated clock.
    text = (work / f"{side}.il").read_text()
    ports = set(re.findall(r"wire (?:width \d+ )?(?:output|input) \d+ (\S+)", text))
    flops = []
    clocks = set()
    kind = None
    for line in text.split("\n"):
        words = line.split()
        if words[:1] == ["cell"]:
            kind = words[1]
        elif words[:2] == ["connect", "\\Q"] and kind:
            flops.append((kind, " ".join(words[2:])))
        elif words[:2] == ["connect", "\\CLK"] and kind:
            clocks.add(" ".join(words[2:]))
        elif words[:1] == ["end"]:
            kind = None
    if not flops or any(kind not in ("$dff", "$dffe") for kind, _ in flops):
        sys.exit(f"prove: {side} has flops of other kinds than $dff and $dffe")
    if clocks != {"\\clk"}:
        sys.exit(f"prove: {side} has flops on clocks {sorted(clocks)}")
    hidden = [signal for _, signal in flops if signal not in ports]
    if hidden:
        sys.exit(f"prove: {side} has flops that are not ports: {hidden[:5]}")
    widths = {name: width for name, _, width in read_ports(work / f"{side}.il", side)}
    return sum(widths[signal[1:]] for _, signal in flops)


def sby_status(work):
    status = work / "miter" / "status"
    return status.read_text().split()[0] if status.exists() else "ERROR"


def prove_memories(name, spec, work, seconds):
    memories = spec["memories"]
    related = bool(memories.get("invariants"))
    files = design_files() + [ROOT / path for path in memories["extra"]]

    # rebuild the mutant
    mutated = work / pathlib.Path(spec["file"]).name
    text = (ROOT / spec["file"]).read_text().split("\n")
    text[spec["line"] - 1] = text[spec["line"] - 1].replace(spec["old"], spec["new"])
    mutated.write_text("\n".join(text))
    gate_files = [mutated if path == ROOT / spec["file"] else path for path in files]
    print(f"prove: {name}: {spec['file']}:{spec['line']} becomes {spec['new']!r}", flush=True)

    # both sides
    if build_memory_side("gold", files, spec["top"], memories, work) != 0:
        sys.exit(f"prove: reading the original design failed, see {work / 'gold.log'}")
    if build_memory_side("gate", gate_files, spec["top"], memories, work) != 0:
        sys.exit(f"prove: reading the mutated design failed, see {work / 'gate.log'}")
    flops = check_flops(work, "gold")
    if check_flops(work, "gate") != flops:
        sys.exit("prove: the two sides have different flops")
    outputs, others = write_harness(memories, work, related)
    print(f"prove: {name}: {outputs} outputs and {others} macro pins and flops compared, "
          f"{len(memories['cells'])} macros of {memories['module']} shared", flush=True)
    print(f"prove: {name}: both sides start in one state of their {flops} flop bits, all zero or reset "
          f"by {memories['reset']} in the first cycle, and the macro contents start free", flush=True)
    for port, value in memories.get("tie", {}).items():
        print(f"prove: {name}: {port} held at {value} on both sides", flush=True)
    if related:
        print(f"prove: {name}: invariants from {memories['invariants']}", flush=True)
    else:
        print(f"prove: {name}: no invariants, flops of the two sides not related", flush=True)

    # The miter keeps each macro as one memory, which the SMT solver holds as
    # an array.
    if related:
        shutil.copy(ROOT / memories["invariants"], work)
    (work / "miter.ys").write_text(
        "read_rtlil gold.il\n"
        "read_rtlil gate.il\n"
        f"read_slang --top memory_miter --single-unit -I{work} "
        f"{ROOT / memories['package']} {ROOT / memories['model']} memory_miter.sv\n"
        "hierarchy -top memory_miter\n"
        "proc\n"
        "flatten\n"
        "setundef -zero -undriven\n"
        "memory -nomap\n"
        "opt_clean\n"
        "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$_DLATCH*\n"
        f"select -assert-count {len(memories['cells'])} t:$mem_v2\n"
        "stat\n"
        "write_rtlil miter.il\n")
    if run(["yosys", "-s", "miter.ys"], work / "miter.log", work) != 0:
        sys.exit(f"prove: building the miter failed, see {work / 'miter.log'}")

    (work / "miter.sby").write_text(
        "[options]\n"
        "mode prove\n"
        f"depth {memories['depth']}\n"
        f"timeout {seconds}\n"
        "\n[engines]\n"
        "smtbmc yices\n"
        "\n[script]\n"
        "read_rtlil miter.il\n"
        "prep -top memory_miter\n"
        "\n[files]\n"
        "miter.il\n")
    code = run(["timeout", str(seconds + 120), "sby", "-f", "miter.sby"], work / "sby.log", work)
    status = sby_status(work)
    sources = {"memory_miter.sv": (work / "memory_miter.sv").read_text().split("\n")}
    if related:
        sources[pathlib.Path(memories["invariants"]).name] = (ROOT / memories["invariants"]).read_text().split("\n")
    for line in (work / "sby.log").read_text().split("\n"):
        if "summary:" in line or "DONE (" in line:
            print(f"prove: {name}: {line.split('] ', 1)[-1].strip()}", flush=True)
        found = re.search(r"failed assertion .* at (\S+):(\d+)\.", line)
        if found and found.group(1) in sources:
            print(f"prove: {name}:     {sources[found.group(1)][int(found.group(2)) - 1].strip()}", flush=True)
    print(f"prove: {name}: sby status {status}", flush=True)
    return code == 0 and status == "PASS"


def prove(name, out, seconds):
    spec = MUTANTS[name]
    work = (ROOT / out / name).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.time()
    check_source(spec)
    if "fanout" in spec:
        proved = check_fanout(spec, design_files(), work)
        verdict = "holds" if proved else "does not hold"
        print(f"prove: {name}: single reader {verdict} in {time.time() - start:.0f} s", flush=True)
    elif "memories" in spec:
        proved = prove_memories(name, spec, work, seconds)
        print(f"prove: {name}: {'proved' if proved else 'not proved'} in {time.time() - start:.0f} s", flush=True)
    else:
        proved = build_and_prove(name, spec, work, seconds)
        print(f"prove: {name}: {'proved' if proved else 'not proved'} in {time.time() - start:.0f} s", flush=True)
    print(f"PROOF {'PASS' if proved else 'FAIL'} {name}", flush=True)
    return proved


def main():
    parser = argparse.ArgumentParser(description="prove a surviving mutant equivalent at a module's ports")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", default="build/proofs", help="folder for the work files")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of the prover")
    args = parser.parse_args()

    # A split proof passes only if every part passes.
    spec = MUTANTS[args.mutant]
    if "parts" not in spec:
        return 0 if prove(args.mutant, args.out, args.seconds) else 1
    start = time.time()
    results = []
    for part in spec["parts"]:
        print(f"prove: {args.mutant}: part {part}", flush=True)
        results.append(prove(part, args.out, args.seconds))
    proved = all(results)
    print(f"prove: {args.mutant}: {sum(results)} of {len(results)} parts pass in {time.time() - start:.0f} s",
          flush=True)
    print(f"PROOF {'PASS' if proved else 'FAIL'} {args.mutant}", flush=True)
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
