#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# PROOFS
# Each proof compares a scope of the RTL with a copy that carries one mutation. Both copies start from the
# same state, and every register and macro output must stay equal in both, apart from those named in
# "differ". "env" holds the assumptions on the scope's inputs. Each of "invariants" must hold as well; it
# names registers and macro pins in braces, {name} in each copy or {gold:name} and {gate:name}, and helps
# the induction past states that no run reaches. "start" adds conditions on the common start state.
PROOFS = {
    "top15": {
        "top": "axi_bist",
        "rtl": ["rtl/lpc_pkg.sv", "rtl/lpc_regfile_128x64.sv", "rtl/lpc_axi.sv", "rtl/lpc_bist_ctrl.sv"],
        "scope": ["scripts/formal/axi_bist.sv"],
        "mutation": "scripts/formal/mutants/top15.sed",
        "differ": ["u_axi.u_wb_hi.u_macro.rdata_out"],
        "env": "scripts/formal/env_free.sv",
        "depth": 3,
    },
    "top102": {
        "top": "seq_axi",
        "rtl": ["rtl/lpc_pkg.sv", "rtl/lpc_sync.sv", "rtl/lpc_regfile_128x64.sv", "rtl/lpc_axi.sv",
                "rtl/lpc_rail_seq.sv"],
        "scope": ["scripts/formal/seq_axi.sv"],
        "mutation": "scripts/formal/mutants/top102.sed",
        "differ": [*(f"u_axi.rq_entry[{entry}]" for entry in range(12, 16)), "u_axi.wq_entry[6]",
                   "u_axi.wq_entry[7]", "u_axi.fill_ack_q"],
        "invariants": [
            *(f"{{u_rail_seq.iso_en}} != {{u_rail_seq.g_clamp[{group}].open_q}}" for group in range(12)),
            "{u_rail_seq.count} <= 4'd9",
            "!({u_rail_seq.state} == 4'd1 || {u_rail_seq.state} == 4'd6) || {u_rail_seq.slice_clk_en}",
            "!({u_rail_seq.state} == 4'd1 || ({u_rail_seq.state} == 4'd6 && {u_rail_seq.bist_reset}))"
            " || ({u_rail_seq.iso_en} && {u_rail_seq.slice_rst_n} == ({u_rail_seq.count} >= 4'd8))",
            "!({u_rail_seq.iso_en} && {u_rail_seq.slice_rst_n}) || ({u_rail_seq.count} >= 4'd8"
            " && ({u_rail_seq.state} == 4'd1 || ({u_rail_seq.state} == 4'd6 && {u_rail_seq.bist_reset})))",
            *(f"(((2'd{entry} - {{gold:u_axi.rq_head}}[7:6]) & 3'd3) >= {{gold:u_axi.rq_count}}[11:9])"
              f" || ({{gold:u_axi.rq_entry[{12 + entry}]}} == {{gate:u_axi.rq_entry[{12 + entry}]}})"
              for entry in range(4)),
            *(f"({{gold:u_axi.wq_count}}[7:6] == 2'd0)"
              f" || ({{gold:u_axi.wq_count}}[7:6] == 2'd1 && {{gold:u_axi.wq_head}}[3] != 1'b{entry})"
              f" || ({{gold:u_axi.wq_entry[{6 + entry}]}} == {{gate:u_axi.wq_entry[{6 + entry}]}})"
              for entry in range(2)),
        ],
        "env": "scripts/formal/env_slice_outputs_reset.sv",
        "depth": 4,
    },
}

MACROS = ["fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x128"]

# An SRAM output after a cycle without ce_in is unknown, and each copy sees a value of its own, so these
# outputs are not compared. The design must get the same results from them all the same.
UNKNOWN_WHEN_IDLE = ["fakeram7_256x32", "fakeram_256x128"]

parser = argparse.ArgumentParser()
parser.add_argument("proof", choices=sorted(PROOFS))
parser.add_argument("--build", default="build/formal")
parser.add_argument("--mutation", help="another sed script in place of the proof's own")
parser.add_argument("--depth", type=int, help="induction depth in place of the proof's own")
parser.add_argument("--expect-fail", action="store_true",
                    help="for a case that must fail: pass only on a counterexample")
parser.add_argument("--bounded", action="store_true", help="the base case alone, to the depth given")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

proof = PROOFS[args.proof]
mutation = args.mutation or proof["mutation"]
depth = args.depth or proof.get("depth", 1)
name = args.proof + (f"_{os.path.basename(mutation)[:-4]}" if args.mutation else "")
work = os.path.abspath(f"{args.build}/{name}")
start = time.time()


def fail(message):
    print(f"proof: FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=work)
    return done.returncode


def ident(text):
    return text if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text) else f"\\{text} "


# COPIES
models = os.path.abspath("scripts/formal/models.sv")
boxes = os.path.abspath("scripts/formal/macros.sv")
for path in [*proof["rtl"], *proof["scope"], proof["env"], mutation, models, boxes]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
shutil.rmtree(work, ignore_errors=True)
for side in ("gold", "gate"):
    os.makedirs(f"{work}/{side}")
    for path in proof["rtl"]:
        shutil.copy(path, f"{work}/{side}/")
edited = []
for path in proof["rtl"]:
    copy = f"{work}/gate/{os.path.basename(path)}"
    before = open(copy).read()
    if subprocess.run(["sed", "-i", "-f", mutation, copy]).returncode != 0:
        fail(f"sed could not apply {mutation}")
    if open(copy).read() != before:
        edited.append(path)
if not edited:
    fail(f"{mutation} changed no RTL file")
print(f"proof: {mutation} edited {', '.join(edited)}")

# BOTH SIDES
# Flattened, the macros cut out with their pins as ports, and every register that both sides must share
# as an output.
scope = [os.path.abspath(path) for path in proof["scope"]]
for side in ("gold", "gate"):
    files = [f"{side}/{os.path.basename(path)}" for path in proof["rtl"]]
    lists = "\n".join(f"tee -q -o {side}.{macro} select -list t:{macro}" for macro in MACROS)
    script = f"""
read_slang --top {proof['top']} --single-unit --ignore-timing --ignore-assertions {' '.join([files[0], boxes, *files[1:], *scope])}
hierarchy -top {proof['top']}
proc
flatten
chformal -remove
delete t:$print
memory -nomap -nordff
memory_map
opt_clean
setundef -undriven -anyseq
setundef -anyseq
opt_clean
tee -q -o {side}.outputs select -list o:*
{lists}
expose -evert {' '.join('t:' + macro for macro in MACROS)}
select -set registers t:$*dff* %x:+[Q] t:$*dff* %d
expose -dff @registers
opt_clean
rename {proof['top']} {side}
write_json {side}.json
write_rtlil {side}.il
"""
    open(f"{work}/{side}.ys", "w").write(script)
    if run(["yosys", "-q", f"{side}.ys"], f"{work}/{side}.log") != 0:
        fail(f"yosys stopped on the {side} side, see {work}/{side}.log")

# PORTS
sides = {}
for side in ("gold", "gate"):
    module = json.load(open(f"{work}/{side}.json"))["modules"][side]
    sides[side] = {port: (info["direction"], len(info["bits"])) for port, info in module["ports"].items()}
if sides["gold"] != sides["gate"]:
    only = set(sides["gold"]) ^ set(sides["gate"])
    fail(f"the two sides have different ports: {', '.join(sorted(only)[:10])}")
ports = sides["gold"]


def listed(path):
    return [line.strip().split("/", 1)[1] for line in open(path) if "/" in line]


own = set(listed(f"{work}/gold.outputs"))
instances = {cell: macro for macro in MACROS for cell in listed(f"{work}/gold.{macro}")}
pins = {port for port in ports if port.rsplit(".", 1)[0] in instances}
inputs = [port for port, (direction, _) in ports.items() if direction == "input" and port not in pins]
outputs = [port for port, (direction, _) in ports.items() if direction == "output" and port not in pins]
registers = [port for port in outputs if port not in own]
netnames = json.load(open(f"{work}/gold.json"))["modules"]["gold"]["netnames"]
missing = [item for item in proof["differ"] if item not in netnames and item not in pins]
if missing:
    fail(f"nothing named {', '.join(missing)} in the scope")

# PROOF TOP
lines = ["module proof_top ("]
lines.append(",\n".join(f"  input wire [{ports[port][1] - 1}:0] {ident(port)}" for port in inputs))
lines.append(");")
for side in ("gold", "gate"):
    for port in [*outputs, *sorted(pins)]:
        lines.append(f"  wire [{ports[port][1] - 1}:0] {ident(side + '_' + port)};")
for side in ("gold", "gate"):
    connections = [f"    .{ident(port)}({ident(port)})" for port in inputs]
    connections += [f"    .{ident(port)}({ident(side + '_' + port)})" for port in [*outputs, *sorted(pins)]]
    lines.append(f"  {side} u_{side} (\n" + ",\n".join(connections) + "\n  );")

shared_outputs = []
unknown = []
for cell, macro in sorted(instances.items()):
    label = "m_" + re.sub(r"\W", "_", cell)
    lines.append(f"  wire {label}_write_same;")
    connections = ["    .clk(clk)", f"    .write_same({label}_write_same)"]
    for port in sorted(port for port in pins if port.rsplit(".", 1)[0] == cell):
        pin = port.rsplit(".", 1)[1]
        connections.append(f"    .a_{pin}({ident('gold_' + port)})")
        connections.append(f"    .b_{pin}({ident('gate_' + port)})")
        if ports[port][0] == "input":
            shared_outputs.append(port)
            if macro in UNKNOWN_WHEN_IDLE:
                unknown.append(port)
    lines.append(f"  shared_{macro} {label} (\n" + ",\n".join(connections) + "\n  );")

env_text = re.sub(r"//.*", "", open(proof["env"]).read())
env_ports = re.findall(r"input\s+(?:wire\s+|logic\s+)?(?:\[[^]]*\]\s*)?(\w+)", env_text)
# The assumptions read the scope's inputs, and its outputs as the unchanged copy drives them.
strange = [port for port in env_ports if port not in inputs and port not in outputs]
if strange:
    fail(f"{proof['env']} reads {', '.join(strange)}, which is no port of the scope")
env_nets = [f".{port}({port if port in inputs else ident('gold_' + port)})" for port in env_ports]
lines.append(f"  proof_env u_env ({', '.join(env_nets)});")


def expression(text, side):
    names = re.findall(r"{(?:gold:|gate:)?([^}]*)}", text)
    absent = [item for item in names if item not in registers and item not in pins]
    if absent:
        fail(f"'{text}' names {', '.join(absent)}, which is no register or macro pin of the scope")
    return re.sub(r"{(?:(gold|gate):)?([^}]*)}", lambda m: ident((m.group(1) or side) + "_" + m.group(2)), text)



lines.append("  always @* begin")
lines.append("    if ($initstate) begin")
for port in [*registers, *shared_outputs]:
    lines.append(f"      assume ({ident('gold_' + port)} == {ident('gate_' + port)});")
for start_state in proof.get("start", []):
    for side in ("gold", "gate"):
        lines.append(f"      assume ({expression(start_state, side)});")
lines.append("    end")
for port in [*outputs, *shared_outputs]:
    if port not in proof["differ"] and port not in unknown:
        lines.append(f"    assert ({ident('gold_' + port)} == {ident('gate_' + port)});")
# The invariants hold from the first edge on, once the reset at the start has acted.
lines.append("    if (!$initstate) begin")
for invariant in proof.get("invariants", []):
    both = re.search(r"{(gold|gate):", invariant)
    for side in (["gold"] if both else ["gold", "gate"]):
        lines.append(f"      assert ({expression(invariant, side)});")
lines.append("    end")
for cell in sorted(instances):
    lines.append(f"    assert ({'m_' + re.sub(r'[^A-Za-z0-9_]', '_', cell)}_write_same);")
lines.append("  end")
lines.append("endmodule")
open(f"{work}/proof_top.v", "w").write("\n".join(lines) + "\n")
print(f"proof: {len(inputs)} inputs, {len(outputs) - len(registers)} outputs, {len(registers)} registers and "
      f"{len(instances)} macros compared; free to differ: {', '.join(proof['differ']) or 'nothing'}")

# SBY
sby = f"""[options]
mode {'bmc' if args.bounded else 'prove'}
depth {depth}
timeout {args.timeout}

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal -sv models.sv
read_verilog -formal proof_top.v
read_verilog -formal -sv proof_env.sv
hierarchy -top proof_top
prep -top proof_top
flatten
setundef -undriven -anyseq
setundef -anyseq
opt_clean

[files]
{work}/gold.il
{work}/gate.il
{work}/proof_top.v
models.sv {models}
proof_env.sv {os.path.abspath(proof['env'])}
"""
open(f"{work}/proof.sby", "w").write(sby)
run(["sby", "-f", "proof.sby"], f"{work}/sby.log")
text = open(f"{work}/sby.log").read()
status = re.findall(r"DONE \((\w+), rc=", text)
verdict = status[-1] if status else "ERROR"
for line in text.splitlines():
    if "Assert failed" in line or "summary:" in line:
        print(f"proof: {line.split('] ', 1)[-1].strip()}")
kind = f"bounded to {depth} steps" if args.bounded else f"induction depth {depth}"
print(f"proof: {name}, {kind}: {verdict} in {time.time() - start:.0f} s, logs in {work}")
if args.expect_fail:
    if verdict != "FAIL" or "counterexample trace [basecase]" not in text:
        fail(f"{mutation} gave no counterexample")
    print(f"proof: the case fails as it should")
elif verdict != "PASS":
    sys.exit(1)
