#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import time

# SLICE NAMES
# The pipeline's stage-1 registers that an issue loads and that have no reset.
STAGE = ["set", "tag", "fields", "entry", "way", "err", "last", "valid_ways", "dirty_ways", "reserved_ways",
         "done_ways", "plru", "queue_full", "retry_slot"]
ISSUED = " || ".join(f"{{u_pipe.s1_{kind}}}" for kind in ("new", "replay", "fill", "walk", "retry"))
READ = " || ".join(f"{{u_pipe.s1_{kind}}}" for kind in ("new", "replay", "walk"))
SRAMS = [f"g_sram[{way}].u_{kind}.u_macro" for way in range(4) for kind in ("data", "tag")]
TAG2 = "g_sram[2].u_tag.u_macro"
SLICE_RTL = ["rtl/lpc_pkg.sv", "rtl/lpc_sram_256x128.sv", "rtl/lpc_sram_256x32.sv", "rtl/lpc_plru.sv",
             "rtl/lpc_line_state.sv", "rtl/lpc_pending_table.sv", "rtl/lpc_wb_queue.sv", "rtl/lpc_flush.sv",
             "rtl/lpc_mbist.sv", "rtl/lpc_slice_pipe.sv", "rtl/lpc_slice.sv"]

# MARCH C- STATE
RUNNING = "{u_mbist.running_q}"
ELEMENT = "{u_mbist.element_q}"
ADDRESS = "{u_mbist.addr_q}"
WINDOW = (f"{RUNNING} && {{u_mbist.write_phase_q}} && {ADDRESS} == {{track:address}}"
          f" && {{track:gate}} == (({ELEMENT} == 3'd1 || {ELEMENT} == 3'd3) ? 32'hffffffff : 32'h0)")
PASSED = {0: f"{{track:address}} < {ADDRESS}", 1: f"{{track:address}} < {ADDRESS}",
          2: f"{{track:address}} < {ADDRESS}", 3: f"{{track:address}} > {ADDRESS}",
          4: f"{{track:address}} > {ADDRESS}"}
AFTER = {0: "32'h0", 1: "32'hffffffff", 2: "32'h0", 3: "32'hffffffff", 4: "32'h0"}

# WAY 2 OF THE TRACKED SET
# Valid in the line state, about to be set by the registered update, or about to be set by a replay that
# ends its entry, in stage 1 or waiting in the pending table after a fill without error.
VALID2 = "((({vec:valid2}) >> {track:address}) & 256'd1) != 256'd0"
WAY2_SET = ("({u_line_state.update_q} && {u_line_state.update_set_q} == {track:address}"
            " && {u_line_state.valid_change_q}[2] && {u_line_state.valid_set_q}[2])"
            " || ({u_pipe.s1_replay} && {u_pipe.s1_last} && !{u_pipe.s1_err} && {u_pipe.s1_way} == 2'd2"
            " && {u_pipe.s1_set} == {track:address})")
ENTRY_FILLED = ("({{u_pending.state_q[0]}}[{high}:{low}] == 3'd4 && !{{u_pending.err_q[{entry}]}}"
                " && {{u_pending.way_q[{entry}]}} == 2'd2 && {{u_pending.line_q[{entry}]}}[7:0] == {{track:address}})")

# PIPELINE AND PENDING TABLE
# At most one stage-1 operation, only in the write slot, and a fill or replay in stage 1 on its entry's set
# and way. A replay candidate is an entry in the replay state, with its set.
KINDS = [f"{{u_pipe.s1_{kind}}}" for kind in ("new", "replay", "fill", "walk", "retry")]


def entry_state(entry):
    return f"{{u_pending.state_q[0]}}[{3 * entry + 2}:{3 * entry}]"


PIPELINE = [
    f"!({ISSUED}) || {{u_pipe.write_slot_q}}",
    *(f"!({first} && {second})" for first, second in itertools.combinations(KINDS, 2)),
    *(f"!({{u_pipe.s1_fill}} && {{u_pipe.s1_entry}}[1:0] == 2'd{entry})"
      f" || ({{u_pipe.s1_set}} == {{u_pending.line_q[{entry}]}}[7:0] && {{u_pipe.s1_way}} == {{u_pending.way_q[{entry}]}})"
      for entry in range(4)),
    *(f"!({{u_pipe.s1_replay}} && {{u_pipe.s1_entry}} == 4'd{entry}) || ({entry_state(entry)} == 3'd4"
      f" && {{u_pipe.s1_set}} == {{u_pending.line_q[{entry}]}}[7:0] && {{u_pipe.s1_way}} == {{u_pending.way_q[{entry}]}}"
      f" && {{u_pipe.s1_err}} == {{u_pending.err_q[{entry}]}})"
      for entry in range(4)),
    *(f"!({{u_pending.replay_pick_q}} && {{u_pending.replay_index_q}} == 2'd{entry}) || ({entry_state(entry)} == 3'd4"
      f" && {{u_pending.replay_set_q}} == {{u_pending.line_q[{entry}]}}[7:0])"
      for entry in range(4)),
]

# PROOFS
# Each proof compares a scope of the RTL with a copy that carries one mutation, one clock cycle at a time.
# Every flop is cut into its value before and after the edge. A flop that both copies must agree on is one
# value in both, so the logic it feeds is one logic, and both copies must compute the same next value. The
# flops and SRAM outputs of a group may differ unless the group's condition holds. "invariants" name flops
# and SRAM outputs in braces, {name} in both copies or {gold:name} and {gate:name}, and {env:name} and
# {track:name} for the environment's and the tracked SRAM's own values. A check that starts from the state
# after reset ("start", every flop equal) and one check for each choice of the groups' conditions, which
# assumes the invariants before the edge and asserts them after it, together prove them for every cycle.
PROOFS = {
    "slice10": {
        "rtl": SLICE_RTL,
        "mutation": "scripts/formal/mutants/slice10.sed",
        "env": "scripts/formal/step_env_slice_reset.sv",
        "start": ["!{reset_n_q}"],
        "groups": [
            {"when": f"{ISSUED}", "flops": [f"u_pipe.s1_{name}" for name in STAGE]},
            {"when": f"{READ} || {{u_mbist.compare_q}}", "srams": SRAMS},
            {"when": "{reset_n_q} || {env:reset_n_q_past}", "flops": ["u_pending.replay_pick_q"]},
        ],
        "invariants": [
            "!{u_mbist.running_q} || {u_mbist.bist_busy}",
            "!{u_mbist.finish_q} || {u_mbist.bist_busy}",
            "!({u_mbist.running_q} && {u_mbist.finish_q})",
            f"{{env:reset_n_q_past}} || ({{u_pending.state_q[0]}} == 12'd0 && !({ISSUED}))",
        ],
    },
    "slice93": {
        "rtl": SLICE_RTL,
        "mutation": "scripts/formal/mutants/slice93.sed",
        "env": "scripts/formal/step_env_free.sv",
        "start": ["!{reset_n_q}"],
        "tracked": TAG2,
        "vectors": {"valid2": [f"u_line_state.valid_q[{set_index * 4 + 2}]" for set_index in reversed(range(256))]},
        "groups": [
            {"when": f"{READ} || {{u_mbist.compare_q}}", "srams": [cell for cell in SRAMS if cell != TAG2]},
            {"when": f"(({READ}) && {{u_pipe.s1_valid_ways}}[2]) || {{u_mbist.compare_q}}", "srams": [TAG2]},
        ],
        "invariants": [
            "!{u_mbist.running_q} || {u_mbist.bist_busy}",
            "!{u_mbist.finish_q} || {u_mbist.bist_busy}",
            "!({u_mbist.running_q} && {u_mbist.finish_q})",
            f"{ELEMENT} <= 3'd5",
            f"!{{u_mbist.write_phase_q}} || ({RUNNING} && {ELEMENT} != 3'd0 && {ELEMENT} != 3'd5)",
            *(f"!({RUNNING} && {ELEMENT} == 3'd{element} && {PASSED[element]}) || {{track:gold}} == {AFTER[element]}"
              for element in range(5)),
            *(f"!({RUNNING} && {ELEMENT} == 3'd{element} && !({PASSED[element]})) || {{track:gold}} == {AFTER[element - 1]}"
              for element in range(1, 5)),
            f"!({RUNNING} && {ELEMENT} == 3'd5) || {{track:gold}} == 32'h0",
            *PIPELINE,
            f"{{track:gold}} == {{track:gate}} || ({WINDOW})"
            f" || ({RUNNING} && {ELEMENT} == 3'd0 && {ADDRESS} <= {{track:address}})"
            f" || (!{{u_mbist.bist_busy}} && !{VALID2} && !({WAY2_SET})"
            + "".join(f" && !{ENTRY_FILLED.format(entry=entry, high=3 * entry + 2, low=3 * entry)}" for entry in range(4))
            + ")",
        ],
    },
}

MACROS = ["fakeram7_256x32", "fakeram_256x128"]

parser = argparse.ArgumentParser()
parser.add_argument("proof", choices=sorted(PROOFS))
parser.add_argument("--build", default="build/formal")
parser.add_argument("--mutation", help="another sed script in place of the proof's own")
parser.add_argument("--bounded", type=int, metavar="CYCLES",
                    help="instead of the proof, compare both copies for this many cycles after reset")
parser.add_argument("--expect-fail", action="store_true",
                    help="for a case that must fail: pass only when an assertion fails")
parser.add_argument("--timeout", type=int, default=2700)
args = parser.parse_args()

proof = PROOFS[args.proof]
mutation = args.mutation or proof["mutation"]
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


def label(cell):
    return "m_" + re.sub(r"\W", "_", cell)


# COPIES
boxes = os.path.abspath("scripts/formal/macros.sv")
for path in [*proof["rtl"], proof["env"], mutation, boxes]:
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
# Flattened, the macros cut out with their pins as ports, and every flop cut into a .q input and a .d
# output. Each name that a flop's output has gets ports of its own.
for side in ("gold", "gate"):
    files = [f"{side}/{os.path.basename(path)}" for path in proof["rtl"]]
    lists = "\n".join(f"tee -q -o {side}.{macro} select -list t:{macro}" for macro in MACROS)
    script = f"""
read_slang --top lpc_slice --single-unit --ignore-timing --ignore-assertions {' '.join([files[0], boxes, *files[1:]])}
hierarchy -top lpc_slice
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
dffunmap
splitnets -driver
expose -evert-dff t:$dff
opt_clean
select -assert-none t:$*dff* t:$*latch* t:$anyinit
rename lpc_slice {side}
write_json {side}.json
write_rtlil {side}.il
"""
    open(f"{work}/{side}.ys", "w").write(script)
    if run(["yosys", "-q", f"{side}.ys"], f"{work}/{side}.log") != 0:
        fail(f"yosys stopped on the {side} side, see {work}/{side}.log")

# PORTS
modules = {side: json.load(open(f"{work}/{side}.json"))["modules"][side] for side in ("gold", "gate")}
ports = {port: (info["direction"], len(info["bits"])) for port, info in modules["gold"]["ports"].items()}
if ports != {port: (info["direction"], len(info["bits"])) for port, info in modules["gate"]["ports"].items()}:
    fail("the two sides have different ports")


def listed(path):
    return [line.strip().split("/", 1)[1] for line in open(path) if "/" in line]


own = listed(f"{work}/gold.outputs")
instances = {cell: macro for macro in MACROS for cell in listed(f"{work}/gold.{macro}")}
pins = {port for port in ports if port.rsplit(".", 1)[0] in instances}
flops = [port[:-2] for port, (direction, _) in ports.items()
         if direction == "input" and port.endswith(".q") and f"{port[:-2]}.d" in ports]
cut = {f"{flop}.{end}" for flop in flops for end in "qdc"}
inputs = [port for port, (direction, _) in ports.items()
          if direction == "input" and port not in pins and port not in cut]
outputs = [port for port in own if port in ports]
tracked = proof.get("tracked")
groups = proof.get("groups", [])
missing = [flop for group in groups for flop in group.get("flops", []) if flop not in flops]
missing += [cell for group in groups for cell in group.get("srams", []) if cell not in instances]
if tracked and tracked not in instances:
    missing.append(tracked)
if missing:
    fail(f"nothing named {', '.join(missing)} in the scope")

# STATE BITS
# All names of one flop share the net of its next value, so each bit is held once by that net. The names
# must fall into the same flops in both copies.
def held_bits(side):
    found = {}
    for flop in flops:
        for index, bit in enumerate(modules[side]["ports"][f"{flop}.d"]["bits"]):
            found.setdefault(bit if isinstance(bit, int) else (flop, index), len(found))
    return found, {(flop, index): found[bit if isinstance(bit, int) else (flop, index)]
                   for flop in flops for index, bit in enumerate(modules[side]["ports"][f"{flop}.d"]["bits"])}


bits, layout = held_bits("gold")
if layout != held_bits("gate")[1]:
    fail("the flops' names fall into different flops in the two copies")


def places(flop):
    return [layout[(flop, index)] for index in range(ports[f"{flop}.d"][1])]


size = len(bits)
source = {}
for flop in flops:
    for index, place in enumerate(places(flop)):
        source.setdefault(place, (flop, index))
member = {}
for number, group in enumerate(groups):
    for flop in group.get("flops", []):
        for place in places(flop):
            member[place] = number
rd_pins = {cell: f"{cell}.rd_out" for cell in instances}
sram_group = {cell: number for number, group in enumerate(groups) for cell in group.get("srams", [])}

# ENVIRONMENT
# The environment is one cycle as well: its inputs named like a flop read that flop, state_NAME is its own
# value before the edge and next_NAME after it, and init is high in the cycle after reset.
env_text = re.sub(r"//.*", "", open(proof["env"]).read())
env_ports = re.findall(r"(input|output)\s+(?:wire\s+|logic\s+)?(\[[^]]*\]\s*)?(\w+)", env_text)
env_state = {port[6:]: width or "" for direction, width, port in env_ports if port.startswith("state_")}


# EXPRESSIONS
def expression(text, side, when):
    def name(match):
        kind, item = match.group(1) or side, match.group(2)
        if kind == "env":
            if item not in env_state:
                fail(f"'{text}' names {item}, which the environment does not hold")
            return f"env_{when}_{item}"
        if kind == "track":
            return f"track_{when}_{item}"
        if kind == "vec":
            return "{" + ", ".join(ident(f"{when}_{side}_{flop}") for flop in proof["vectors"][item]) + "}"
        if item in flops:
            return ident(f"{when}_{kind}_{item}")
        if item in rd_pins.values():
            return ident(f"{when}_{kind}_{item}")
        fail(f"'{text}' names {item}, which is no flop or SRAM output of the scope")

    return re.sub(r"{(?:(gold|gate|env|track|vec):)?([^}]*)}", name, text)


def both(text):
    return re.search(r"{(gold|gate):", text) is None


# ONE CYCLE
# A cycle maps the state before the edge to the state after it in both copies. Its assertions are
# collected, and the assumptions on the state before it are given by the caller.
def cycle(lines, step, shared, free, base=False):
    # shared: for each group, whether both copies hold its flops and SRAM outputs as one value; base: the
    # state after reset, which both copies hold as one.
    for port in inputs:
        lines.append(f"  wire [{ports[port][1] - 1}:0] {ident(f's{step}_{port}')};")
    lines.append(f"  wire [{size - 1}:0] s{step}_next_gold;")
    lines.append(f"  wire [{size - 1}:0] s{step}_next_gate;")
    held = []
    for place in reversed(range(size)):
        group = member.get(place)
        if group is not None and not shared[group] and not base:
            held.append(f"held_gate_{step}[{place}]")
        else:
            held.append(f"held_gold_{step}[{place}]")
    lines.append(f"  wire [{size - 1}:0] held_gate_view_{step} = {{{', '.join(held)}}};")
    for side, vector in (("gold", f"held_gold_{step}"), ("gate", f"held_gate_view_{step}")):
        for flop in flops:
            width = ports[f"{flop}.q"][1]
            value = ", ".join(f"{vector}[{place}]" for place in reversed(places(flop)))
            lines.append(f"  wire [{width - 1}:0] {ident(f'pre{step}_{side}_{flop}')} = {{{value}}};")
            lines.append(f"  wire [{width - 1}:0] {ident(f'post{step}_{side}_{flop}')};")
        for port in [*outputs, *sorted(pins)]:
            lines.append(f"  wire [{ports[port][1] - 1}:0] {ident(f's{step}_{side}_{port}')};")
    for cell in sorted(instances):
        pin = rd_pins[cell]
        width = ports[pin][1]
        lines.append(f"  wire [{width - 1}:0] {ident(f'pre{step}_gold_{pin}')} = {label(cell)}_gold_{step};")
        if not base and (cell not in sram_group or not shared[sram_group[cell]]):
            lines.append(f"  wire [{width - 1}:0] {ident(f'pre{step}_gate_{pin}')} = {label(cell)}_gate_{step};")
        else:
            lines.append(f"  wire [{width - 1}:0] {ident(f'pre{step}_gate_{pin}')} = {label(cell)}_gold_{step};")
        for side in ("gold", "gate"):
            lines.append(f"  wire [{width - 1}:0] {ident(f'post{step}_{side}_{pin}')};")

    for side in ("gold", "gate"):
        connections = [f"    .{ident(port)}({ident(f's{step}_{port}')})" for port in inputs]
        connections += [f"    .{ident(port)}({ident(f's{step}_{side}_{port}')})" for port in outputs]
        connections += [f"    .{ident(pin)}({ident(f'pre{step}_{side}_{pin}')})" for pin in rd_pins.values()]
        connections += [f"    .{ident(port)}({ident(f's{step}_{side}_{port}')})"
                        for port in sorted(pins) if port not in rd_pins.values()]
        for flop in flops:
            connections.append(f"    .{ident(flop + '.q')}({ident(f'pre{step}_{side}_{flop}')})")
            connections.append(f"    .{ident(flop + '.d')}({ident(f'post{step}_{side}_{flop}')})")
        lines.append(f"  {side} u_{side}_{step} (\n" + ",\n".join(connections) + "\n  );")
        for place, (flop, index) in sorted(source.items()):
            lines.append(f"  assign s{step}_next_{side}[{place}] = {ident(f'post{step}_{side}_{flop}')}[{index}];")

    # SRAMS
    # Contents are free: a read that both copies make at one address in one cycle gives both one word,
    # and any other read a word of each copy's own. The output is the word read in the cycle before, even
    # when that cycle wrote. The tracked SRAM holds the word of one free address in each copy.
    checks = []
    for cell in sorted(instances):
        tag = label(cell)
        width = ports[rd_pins[cell]][1]

        def pin(side, name):
            return ident(f"s{step}_{side}_{cell}.{name}")

        read = {side: f"{pin(side, 'ce_in')}" for side in ("gold", "gate")}
        same = f"({read['gold']} && {read['gate']} && {pin('gold', 'addr_in')} == {pin('gate', 'addr_in')})"
        for side in ("gold", "gate"):
            other = f"{tag}_{side}_other_{step}"
            free.append((other, width))
            word = f"({same} ? {tag}_word_{step} : {other})"
            if cell == tracked:
                hit = f"({read[side]} && {pin(side, 'addr_in')} == track_pre{step}_address)"
                word = f"({hit} ? track_pre{step}_{'gold' if base else side} : {word})"
                write = (f"{pin(side, 'ce_in')} && {pin(side, 'we_in')}"
                         f" && {pin(side, 'addr_in')} == track_pre{step}_address")
                lines.append(f"  wire [31:0] track_post{step}_{side} = ({write}) ? {pin(side, 'wd_in')}"
                             f" : track_pre{step}_{'gold' if base else side};")
            lines.append(f"  assign {ident(f'post{step}_{side}_{rd_pins[cell]}')} = {word};")
        free.append((f"{tag}_word_{step}", width))
        if cell != tracked:
            write = {side: f"({pin(side, 'ce_in')} && {pin(side, 'we_in')})" for side in ("gold", "gate")}
            checks.append(f"{write['gold']} == {write['gate']} && (!{write['gold']}"
                          f" || ({pin('gold', 'addr_in')} == {pin('gate', 'addr_in')}"
                          f" && {pin('gold', 'wd_in')} == {pin('gate', 'wd_in')}))")
    if tracked:
        lines.append(f"  wire [7:0] track_post{step}_address = track_pre{step}_address;")

    # ENVIRONMENT
    connections = []
    for direction, width, port in env_ports:
        if port == "init":
            connections.append(f".init(init_{step})")
        elif port.startswith("state_"):
            connections.append(f".{port}(env_pre{step}_{port[6:]})")
        elif port.startswith("next_"):
            lines.append(f"  wire {width or ''}env_post{step}_{port[5:]};")
            connections.append(f".{port}(env_post{step}_{port[5:]})")
        elif port in inputs:
            connections.append(f".{port}({ident(f's{step}_{port}')})")
        elif port in flops:
            connections.append(f".{port}({ident(f'pre{step}_gold_{port}')})")
        else:
            fail(f"{proof['env']} reads {port}, which is no input or flop of the scope")
    lines.append(f"  proof_env u_env_{step} ({', '.join(connections)});")

    # COMPARISON
    for port in outputs:
        checks.append(f"{ident(f's{step}_gold_{port}')} == {ident(f's{step}_gate_{port}')}")
    common = "".join("0" if place in member else "1" for place in reversed(range(size)))
    checks.append(f"((s{step}_next_gold ^ s{step}_next_gate) & {size}'b{common}) == '0")
    for number, group in enumerate(groups):
        when = expression(group["when"], "gold", f"post{step}")
        equal = [f"{ident(f'post{step}_gold_{flop}')} == {ident(f'post{step}_gate_{flop}')}"
                 for flop in group.get("flops", [])]
        equal += [f"{ident(f'post{step}_gold_{rd_pins[cell]}')} == {ident(f'post{step}_gate_{rd_pins[cell]}')}"
                  for cell in group.get("srams", [])]
        checks.append(f"!({when}) || ({' && '.join(equal)})")
    for invariant in proof.get("invariants", []):
        for side in (["gold", "gate"] if both(invariant) else ["gold"]):
            checks.append(expression(invariant, side, f"post{step}"))
    return checks


def declare_state(lines, step, free):
    free.append((f"held_gold_{step}", size))
    free.append((f"held_gate_{step}", size))
    for cell in sorted(instances):
        for side in ("gold", "gate"):
            free.append((f"{label(cell)}_{side}_{step}", ports[rd_pins[cell]][1]))
    for item, width in env_state.items():
        free.append((f"env_pre{step}_{item}", int(re.findall(r"\d+", width)[0]) + 1 if width else 1))
    if tracked:
        free.append((f"track_pre{step}_address", 8))
        free.append((f"track_pre{step}_gold", 32))
        free.append((f"track_pre{step}_gate", 32))


def write_top(path, body, free, assumptions, assertions):
    lines = ["module proof_top ("]
    lines.append(",\n".join(f"  input wire [{width - 1}:0] {ident(item)}" for item, width in free))
    lines.append(");")
    lines += body
    lines.append("  always @* begin")
    for item in assumptions:
        lines.append(f"    assume ({item});")
    for item in assertions:
        lines.append(f"    assert ({item});")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def inputs_of(step, free):
    for port in inputs:
        free.append((f"s{step}_{port}_in", ports[port][1]))


def bind_inputs(body, step):
    for port in inputs:
        body.append(f"  assign {ident(f's{step}_{port}')} = {ident(f's{step}_{port}_in')};")


def start_assumptions(step):
    items = [f"init_{step}"]
    for start_state in proof.get("start", []):
        items.append(expression(start_state, "gold", f"pre{step}"))
    # Every flop, SRAM output and tracked word starts equal in both copies.
    items.append(f"held_gold_{step} == held_gate_{step}")
    for cell in sorted(instances):
        items.append(f"{label(cell)}_gold_{step} == {label(cell)}_gate_{step}")
    if tracked:
        items.append(f"track_pre{step}_gold == track_pre{step}_gate")
    return items


# CHECKS
checks = []
if args.bounded:
    # Every cycle after reset, each fed by the last: the first failing assertion is a real difference.
    free, body, assumptions, assertions = [], [], [], []
    for step in range(args.bounded):
        inputs_of(step, free)
        bind_inputs(body, step)
        if step == 0:
            declare_state(body, step, free)
            free.append(("init_0", 1))
            assumptions += start_assumptions(0)
        else:
            body.append(f"  wire init_{step} = 1'b0;")
            body.append(f"  wire [{size - 1}:0] held_gold_{step} = s{step - 1}_next_gold;")
            body.append(f"  wire [{size - 1}:0] held_gate_{step} = s{step - 1}_next_gate;")
            for cell in sorted(instances):
                for side in ("gold", "gate"):
                    width = ports[rd_pins[cell]][1]
                    body.append(f"  wire [{width - 1}:0] {label(cell)}_{side}_{step}"
                                f" = {ident(f'post{step - 1}_{side}_{rd_pins[cell]}')};")
            for item, width in env_state.items():
                body.append(f"  wire {width}env_pre{step}_{item} = env_post{step - 1}_{item};")
            if tracked:
                for item in ("address", "gold", "gate"):
                    body.append(f"  wire [{7 if item == 'address' else 31}:0] track_pre{step}_{item}"
                                f" = track_post{step - 1}_{item};")
        assertions += cycle(body, step, [False] * len(groups), free, base=step == 0)
    checks.append(("bounded", free, body, assumptions, assertions))
else:
    # From reset: both copies hold every flop as one.
    free, body = [], []
    inputs_of(0, free)
    bind_inputs(body, 0)
    declare_state(body, 0, free)
    free.append(("init_0", 1))
    assertions = cycle(body, 0, [True] * len(groups), free, base=True)
    checks.append(("reset", free, body, start_assumptions(0), assertions))

    # Every later cycle, once for each choice of the groups' conditions.
    for choice in itertools.product([True, False], repeat=len(groups)):
        free, body = [], []
        inputs_of(0, free)
        bind_inputs(body, 0)
        declare_state(body, 0, free)
        body.append("  wire init_0 = 1'b0;")
        assumptions = []
        for holds, group in zip(choice, groups):
            when = expression(group["when"], "gold", "pre0")
            assumptions.append(when if holds else f"!({when})")
        for invariant in proof.get("invariants", []):
            for side in (["gold", "gate"] if both(invariant) else ["gold"]):
                assumptions.append(expression(invariant, side, "pre0"))
        assertions = cycle(body, 0, list(choice), free)
        code = "".join("1" if holds else "0" for holds in choice)
        checks.append((f"cycle_{code}", free, body, assumptions, assertions))

# RUNS
results = []
for check, free, body, assumptions, assertions in checks:
    os.makedirs(f"{work}/{check}", exist_ok=True)
    write_top(f"{work}/{check}/proof_top.v", body, free, assumptions, assertions)
    sby = f"""[options]
mode bmc
depth 1
timeout {args.timeout}

[engines]
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal proof_top.v
read_verilog -formal -sv proof_env.sv
hierarchy -top proof_top
proc
flatten
setundef -undriven -anyseq
opt -full

[files]
{work}/gold.il
{work}/gate.il
{work}/{check}/proof_top.v
proof_env.sv {os.path.abspath(proof['env'])}
"""
    open(f"{work}/{check}/check.sby", "w").write(sby)
    began = time.time()
    run(["sby", "-f", f"{check}/check.sby", "-d", f"{check}/run"], f"{work}/{check}/sby.log")
    text = open(f"{work}/{check}/sby.log").read()
    status = re.findall(r"DONE \((\w+), rc=", text)
    verdict = status[-1] if status else "ERROR"
    # A choice of conditions that no state satisfies holds for every state there is.
    if "Assumptions are unsatisfiable!" in text and check.startswith("cycle_"):
        verdict = "EMPTY"
    results.append((check, verdict))
    print(f"proof: {check}: {verdict} in {time.time() - began:.0f} s")
    for line in text.splitlines():
        if "Assert failed" in line:
            print(f"proof:   {line.split('] ', 1)[-1].strip()}")
    if verdict not in ("PASS", "EMPTY"):
        break

# VERDICT
passed = all(verdict in ("PASS", "EMPTY") for _, verdict in results) and len(results) == len(checks)
print(f"proof: {name}, {len(results)} of {len(checks)} checks run, "
      f"{'all pass' if passed else 'not proved'} in {time.time() - start:.0f} s, logs in {work}")
if args.expect_fail:
    if passed or results[-1][1] != "FAIL" or "Assert failed" not in text:
        fail(f"{mutation} failed no assertion")
    print("proof: the case fails as it should")
elif not passed:
    sys.exit(1)
