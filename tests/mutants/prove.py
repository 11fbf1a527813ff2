# Mutant equivalence proofs

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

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


def read_script(top, files):
    # read the RTL as sign-off does, with the macros as boxes and the clock gate as its cell
    names = " ".join(str(path) for path in files)
    return (f"read_verilog -sv -lib {HERE / 'boxes.v'}\n"
            f"read_verilog -sv {HERE / 'cells.v'}\n"
            f"read_slang --top {top} --single-unit --compat vcs --ignore-timing --ignore-assertions "
            f"--unroll-limit 100000 -I{ROOT / 'rtl'} {names}\n"
            f"hierarchy -top {top}\n"
            "proc\n"
            "flatten\n"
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


def main():
    parser = argparse.ArgumentParser(description="prove a surviving mutant equivalent at a module's ports")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", default="build/proofs", help="folder for the work files")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of the prover")
    args = parser.parse_args()

    spec = MUTANTS[args.mutant]
    work = (ROOT / args.out / args.mutant).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.time()
    check_source(spec)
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
        print(f"prove: {args.mutant}: {spec['file']}:{spec['line']} becomes {spec['new']!r}", flush=True)
    else:
        cell = find_load_mux(spec, files, work)
        mutation = f"mutate -mode const1 -module {spec['top']} -cell {cell} -port S -portbit 0\n"
        print(f"prove: {args.mutant}: select of {cell}, which loads {spec['register']}, stuck at 1", flush=True)

    # build both sides and the miter
    # The macros become ports: their pins are compared and their read data is one
    # free input to both sides, so the proof holds for any contents.
    if build_side("gold", files, spec["top"], work) != 0:
        sys.exit(f"prove: reading the original design failed, see {work / 'gold.log'}")
    if build_side("gate", gate_files, spec["top"], work, mutation) != 0:
        sys.exit(f"prove: reading the mutated design failed, see {work / 'gate.log'}")
    (work / "miter.ys").write_text(
        "read_rtlil gold.il\n"
        "read_rtlil gate.il\n"
        "miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter\n"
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
    code = run(["timeout", str(args.seconds + 60), "yosys-abc", "-c",
                f"read_aiger miter.aig; print_stats; dprove -v -T {args.seconds}"], work / "abc.log", work)
    text = (work / "abc.log").read_text()
    proved = code == 0 and "Networks are equivalent" in text
    if "not equivalent" in text.lower():
        print(f"prove: {args.mutant}: the prover found an input sequence that tells the two apart", flush=True)
    print(f"prove: {args.mutant}: {'proved' if proved else 'not proved'} in {time.time() - start:.0f} s", flush=True)
    print(f"PROOF {'PASS' if proved else 'FAIL'} {args.mutant}")
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
