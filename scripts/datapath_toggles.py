#!/usr/bin/env python3
# =============================================================================
# datapath_toggles.py
# Datapath register toggles in used and unused cycles
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "datapath_toggles"

BUILD_LIMIT_S = 1800
RUN_LIMIT_S   = 600
THREADS       = 4
SEED          = 1

SRAM_DIR   = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORE  = "RM_IHPSG13_1P_core_behavioral_bm_bist"
GATE_MODEL = "tb/cells/sg13g2_slgcp_1.sv"


class CheckError(Exception):
    pass


def shown(path):
    try:
        return str(Path(path).relative_to(ROOT))
    except ValueError:
        return str(path)


def fail(text):
    print(f"DATAPATH TOGGLES FAIL: {text}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Package sizes
# -----------------------------------------------------------------------------

def read_sizes():
    sizes = {}
    for name in ("phlox_pkg", "ratio_estimator", "dwell_store", "record_out", "phlox_top"):
        text = (ROOT / "rtl" / f"{name}.sv").read_text()
        for found in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
            expression = found.group(2).replace("/", "//")
            if not re.fullmatch(r"[\w\s()+\-*/]+", expression):
                continue
            try:
                value = eval(expression, {"__builtins__": {}}, dict(sizes))
            except (NameError, SyntaxError, TypeError, ZeroDivisionError):
                continue
            if sizes.get(found.group(1), value) != value:
                raise CheckError(f"{found.group(1)} has two values in the RTL")
            sizes[found.group(1)] = value
    for name in ("LAGS", "LAG_MAX", "SUM_W", "REC_ERR_BIT", "REC_LAG_LSB", "GROUPS", "MAG_W", "BANKS", "DEPTH",
                 "QUEUE_ENTRIES"):
        if name not in sizes:
            raise CheckError(f"no value of {name} in the RTL")
    return sizes


# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------

# A member is a set of register bits that share one qualifier. Its paths are
# below the group's scope, which lies below the partition instance (level part)
# or below dut (level top). A part "path#k/n" is the k-th of n equal slices and
# "path@hi:lo" a bit range.
def member(parts, used, load=None, gate=None):
    return {"parts": parts, "used": used, "load": load, "gate": gate}


def group(name, level, scope, label, members):
    return {"name": name, "level": level, "scope": scope, "label": label, "members": members}


def register_groups(sizes):
    lags    = sizes["LAGS"]
    lag_max = sizes["LAG_MAX"]
    sum_w   = sizes["SUM_W"]
    lag_lsb = sizes["REC_LAG_LSB"]
    read_w  = sizes["MAG_W"] + 1
    centre  = f"@{lag_lsb + 2 * sum_w * lag_max + 2 * sum_w - 1}:{lag_lsb + 2 * sum_w * lag_max}"
    banks   = range(sizes["BANKS"])
    slots   = range(sizes["DEPTH"])
    pipes   = [f"u_bin_pipe{pipe}.{stage}" for pipe in range(sizes["GROUPS"]) for stage in ("u_first", "u_second")]
    unread  = "none, unread at the top"

    products = [f"product_{kind}[{lag}]" for kind in ("ii", "qq", "qi", "iq") for lag in range(lags)]
    squares  = [f"product_{kind}" for kind in ("current_ii", "current_qq", "prior_ii", "prior_qq")]
    sums     = ["sum_ec", "sum_ep"] + [f"{kind}_sum[{lag}]" for kind in ("re", "im") for lag in range(lags)]
    centres  = [f"re_sum[{lag_max}]", f"im_sum[{lag_max}]"]
    selects  = " | ".join(f"{{ahead_select[{lag}]}}" for lag in range(lag_max + 1))

    # The estimator reads read_w bits of each lag field and no field of lag 0
    record_unread = []
    for lag in range(lags):
        for half in range(2):
            low = lag_lsb + 2 * sum_w * lag + sum_w * half
            if lag == lag_max:
                record_unread.append(f"record@{low + sum_w - 1}:{low}")
            elif read_w < sum_w:
                record_unread.append(f"record@{low + sum_w - 1}:{low + read_w}")

    # Field bin of event_t is bit 26, and q and i are bits 15:0
    groups = [
        group("lag products", "part", "u_correlator", "product_bin", [
            member(products, "{product_bin}")]),
        group("  of which lag 0", "part", "u_correlator", unread, [
            member([name for name in products if name.endswith(f"[{lag_max}]")], "False")]),
        group("energy squares", "part", "u_correlator", "product_bin", [
            member(squares, "{product_bin}")]),
        group("lag sums", "part", "u_correlator", "product_bin & ~product_first | sum_done & ~sum_error", [
            member(sums, "({product_bin} and not {product_first}) or ({sum_done} and not {sum_error})",
                   gate="u_sum_gate")]),
        group("  of which lag 0", "part", "u_correlator", unread, [
            member(centres, "False", gate="u_sum_gate")]),
        group("dwell write data", "part", "u_store", "mem_enable[b] & mem_write[b]", [
            member([f"g_bank[{bank}].wdata_held"], f"bit({{mem_enable}}, {bank}) and bit({{mem_write}}, {bank})",
                   gate=f"g_bank[{bank}].u_control_gate")
            for bank in banks]),
        group("dwell read data", "part", "u_store", "s2_event.bin & ahead_select[0..2] on bank b", [
            member([f"g_bank[{bank}].read_held"], f"bit({{s2_event}}, 26) and (({selects}) >> {2 * bank}) & 3 != 0",
                   gate=f"g_bank[{bank}].u_read_gate")
            for bank in banks]),
        group("dwell event i/q", "part", "u_store", "s<k>_event.bin", [
            member([f"s{stage}_event@15:0"], f"bit({{s{stage}_event}}, 26)")
            for stage in range(3)]),
        group("ingest input register", "part", "u_ingest", "in_take", [
            member(["in_bin"], "{in_take}")]),
        group("record entries", "part", "u_record", "pop & entry_valid[k]", [
            member([f"g_entry[{slot}].held"], f"{{pop}} and bit({{entry_valid}}, {slot})",
                   gate=f"g_entry[{slot}].u_gate")
            for slot in slots]),
        group("  of which lag 0", "part", "u_record", unread, [
            member([f"g_entry[{slot}].held{centre}"], "False", gate=f"g_entry[{slot}].u_gate")
            for slot in slots]),
        group("bin pipe main data", "top", "", "main_valid & out_ready", [
            member([f"{pipe}.main_data"], f"{{{pipe}.main_valid}} and {{{pipe}.out_ready}}",
                   load=f"{{{pipe}.main_free}} and ({{{pipe}.spare_valid}} or {{{pipe}.accept}})")
            for pipe in pipes]),
        group("bin pipe spare data", "top", "", "main_free & spare_valid", [
            member([f"{pipe}.spare_data"], f"{{{pipe}.main_free}} and {{{pipe}.spare_valid}}",
                   load=f"{{{pipe}.accept}} and not {{{pipe}.main_free}}")
            for pipe in pipes]),
        group("arbiter record", "top", "", "token[ISSUE:0] != 0", [
            member(["u_result_arbiter.record", "u_result_arbiter.record_group"],
                   "{u_ratio_estimator.g_lags.token} & ((2 << {u_ratio_estimator.g_lags.ISSUE}) - 1) != 0",
                   gate="u_result_arbiter.u_record_gate")]),
        group("  of which unread", "top", "u_result_arbiter", unread, [
            member(record_unread, "False", gate="u_record_gate")]),
        group("estimator operands", "top", "u_ratio_estimator.g_lags", "op_valid", [
            member(["op_positive", "op_negative", "energy_part"], "{op_valid}", load="{issuing}")]),
        group("estimator squares", "top", "u_ratio_estimator.g_lags", "square_valid", [
            member(["square_positive", "square_negative"], "{square_valid}", load="{op_valid}")]),
        group("estimator numerator", "top", "u_ratio_estimator.g_lags", "token[SETUP] | square_valid & ~square_first", [
            member(["numerator"], "bit({token}, {SETUP}) or ({square_valid} and not {square_first})",
                   load="{square_valid}")]),
        group("estimator energy", "top", "u_ratio_estimator.g_lags", "token[SETUP] | op_valid & ~op_first", [
            member(["energy"], "bit({token}, {SETUP}) or ({op_valid} and not {op_first})", load="{op_valid}")]),
        group("estimator divide setup", "top", "u_ratio_estimator.g_lags", "token[LOAD]", [
            member(["setup_magnitude", "setup_energy", "setup_negative"], "bit({token}, {LOAD})",
                   load="bit({token}, {SETUP})")]),
        group("divider remainders", "top", "u_ratio_estimator.g_lags", "busy[d]", [
            member([f"remainder#{d}/2"], f"bit({{busy}}, {d})", load=f"{{g_divider[{d}].load}} or bit({{busy}}, {d})")
            for d in range(2)]),
        group("divider divisors", "top", "u_ratio_estimator.g_lags", "busy[d]", [
            member([f"divisor#{d}/2", f"divisor_triple#{d}/2"], f"bit({{busy}}, {d})", load=f"{{g_divider[{d}].load}}")
            for d in range(2)]),
        group("divider quotients", "top", "u_ratio_estimator.g_lags",
              "busy[d] | divider_done[d] & divider_update[d] & ~divider_saturate[d]", [
            member([f"quotient#{d}/2"],
                   f"bit({{busy}}, {d}) or (bit({{divider_done}}, {d}) and bit({{divider_update}}, {d})"
                   f" and not bit({{divider_saturate}}, {d}))",
                   load=f"{{g_divider[{d}].load}} or bit({{busy}}, {d})")
            for d in range(2)]),
        group("loop gain products", "top", "u_timing_loops", "read_stage | fetch_stage", [
            member(["gain_low", "gain_high"], "{read_stage} or {fetch_stage}",
                   load="{estimate_valid} or {read_stage}")]),
        group("loop KI and KP products", "top", "u_timing_loops", "integrate_stage", [
            member(["product_ki"], "{integrate_stage}", load="{read_stage}"),
            member(["product_kp"], "{integrate_stage}", load="{fetch_stage}")]),
        group("loop state read", "top", "u_timing_loops", "integrate_stage", [
            member(["state_q"], "{integrate_stage}", gate="u_state_gate")]),
        group("loop new state", "top", "u_timing_loops", "phase_stage, with loop_update for integrator_new", [
            member(["integrator_new"], "{phase_stage} and {loop_update}", load="{integrate_stage}"),
            member(["phase_partial"], "{phase_stage}", load="{integrate_stage}")]),
        group("loop state write data", "top", "u_timing_loops", "state_enable & state_write", [
            member(["state_wdata"], "{state_enable} and {state_write}", load="{init_active} or {phase_stage}")]),
        group("loop estimate write data", "top", "u_timing_loops", "estimate_enable & estimate_write", [
            member(["estimate_wdata"], "{estimate_enable} and {estimate_write}",
                   load="{init_active} or {phase_stage}")]),
        group("correction queue entries", "top", "u_correction_out", "unload & read_pointer == n", [
            member([f"g_entry[{n}].value"], f"{{unload}} and {{read_pointer}} == {n}", gate=f"g_entry[{n}].u_gate")
            for n in range(sizes["QUEUE_ENTRIES"])]),
        group("correction head", "top", "u_correction_out", "corr_valid & corr_ready", [
            member(["head"], "{corr_valid} and {corr_ready}", gate="u_head_gate")]),
    ]

    counters = [
        ("part", "records sent by the partition", "{u_record.pop}"),
        ("part", "of which error records", f"{{u_record.pop}} and bit({{u_record.rec_data}}, {sizes['REC_ERR_BIT']})"),
        ("top",  "estimates", "{u_ratio_estimator.estimate_valid}"),
        ("top",  "of which not valid for the loop",
         "{u_ratio_estimator.estimate_valid} and not {u_ratio_estimator.estimate_update}"),
        ("top",  "state writes dropped in the phase stage",
         "{u_timing_loops.phase_stage} and not {u_timing_loops.loop_update}"),
    ]
    return groups, counters


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

MAIN = r"""
#include "verilated.h"
#include "verilated_vcd_c.h"
#include "V@TOP@.h"

#include <cstdio>
#include <memory>
#include <sstream>
#include <string>

static std::string plusarg(const std::string& name) {
    const std::string found = Verilated::commandArgsPlusMatch(name.c_str());
    const std::string prefix = "+" + name + "=";
    return found.compare(0, prefix.size(), prefix) == 0 ? found.substr(prefix.size()) : std::string();
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<V@TOP@> top{new V@TOP@{context.get(), ""}};

    const std::string file = plusarg("trace_file");
    const std::string scopes = plusarg("trace_scopes");
    if (file.empty() || scopes.empty()) {
        std::fprintf(stderr, "trace: +trace_file and +trace_scopes are needed\n");
        return 2;
    }

    // Only the listed scopes are written, one level deep each
    const std::unique_ptr<VerilatedVcdC> trace{new VerilatedVcdC};
    std::stringstream list{scopes};
    for (std::string scope; std::getline(list, scope, ',');) trace->dumpvars(1, scope);
    top->trace(trace.get(), 99);
    trace->open(file.c_str());

    while (!context->gotFinish()) {
        top->eval();
        trace->dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    trace->close();
    if (!context->gotFinish()) {
        std::fprintf(stderr, "trace: no $finish, no events left\n");
        return 3;
    }
    std::printf("- trace: closed at %llu\n", static_cast<unsigned long long>(context->time()));
    return 0;
}
"""


def build(design, work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk or not (Path(pdk) / SRAM_DIR).is_dir():
        raise CheckError("PDK_ROOT does not hold the kit's SRAM models")
    if not (ROOT / GATE_MODEL).is_file():
        raise CheckError(f"no {GATE_MODEL}")

    bench = design["bench"]
    top = bench["top"]
    models = [Path(pdk) / SRAM_DIR / f"{name}.v" for name in design["macros"] if name.startswith("RM_IHPSG13")]
    models.append(Path(pdk) / SRAM_DIR / f"{SRAM_CORE}.v")
    sources = models + [ROOT / GATE_MODEL] + [ROOT / name for name in design["files"] + bench["files"]]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"no {source}")

    main = work / "trace_main.cpp"
    text = MAIN.replace("@TOP@", top).lstrip()
    if not main.is_file() or main.read_text() != text:
        main.write_text(text)
    binary = work / "obj" / "Vtrace"

    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "-j", str(THREADS),
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
               "--top-module", top, "-Mdir", str(work / "obj"), "-o", "Vtrace"]
    command += [str(source) for source in sources] + [str(main)]

    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources + [main]:
        digest.update(source.read_bytes())
    stamp = work / "build.stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"build: {shown(binary)} is up to date")
        return binary

    log = work / "build.log"
    print(f"build: verilator, {len(sources)} files, log {shown(log)}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_LIMIT_S)
    except FileNotFoundError:
        raise CheckError("verilator is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the build took more than {BUILD_LIMIT_S} s")
    if result.returncode != 0 or not binary.is_file():
        raise CheckError(f"the build failed, see {log}")
    stamp.write_text(digest.hexdigest())
    return binary


def workload_run(design):
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if "workload" in run]
    if not runs:
        raise CheckError("design.json names no workload run")
    period = design["clocks"][0]["period_ns"]
    return runs[0].split() + [f"+period_ns={period}"]


def run_bench(binary, plusargs, trace, log, scopes):
    command = [str(binary), f"+verilator+seed+{SEED}"] + plusargs
    command += [f"+trace_file={trace}", "+trace_scopes=" + ",".join(sorted(scopes))]
    shown_command = " ".join([shown(binary)] + command[1:2 + len(plusargs)])
    print(f"run: {shown_command}, from the repository root", flush=True)
    if trace.exists():
        trace.unlink()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the run took more than {RUN_LIMIT_S} s")
    if result.returncode != 0:
        raise CheckError(f"the run ended with code {result.returncode}, see {log}")


def check_log(log):
    if not log.is_file():
        raise CheckError(f"no run log {log}")
    lines = log.read_text(errors="replace").splitlines()
    words = [line for line in lines if not line.startswith("- ") and line.strip()]
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines):
        raise CheckError(f"the run reports a failure, see {log}")
    if not words or words[-1] != "BENCH PASS":
        raise CheckError(f"the run does not end with BENCH PASS, see {log}")
    closed = [re.fullmatch(r"- trace: closed at (\d+)", line) for line in lines]
    closed = [found for found in closed if found]
    if len(closed) != 1:
        raise CheckError(f"the run log does not say where the trace closed, see {log}")
    return int(closed[0].group(1))


# -----------------------------------------------------------------------------
# Trace reader
# -----------------------------------------------------------------------------

def read_header(handle):
    variables = {}
    scope = []
    timescale = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            variables[".".join(scope + [words[4]])] = (words[3], int(words[2]))
        elif words[0] == "$timescale":
            timescale = " ".join(words[1:-1])
        elif words[0] == "$enddefinitions":
            break
    else:
        raise CheckError("the trace has no $enddefinitions")
    units = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6, "10ps": 1e-2, "100ps": 1e-1}
    if timescale not in units:
        raise CheckError(f"unknown trace timescale {timescale!r}")
    return variables, units[timescale]


def bit(value, index):
    return (value >> index) & 1


class Member:

    def __init__(self, spec, base, scope, variables, missing, codes):
        where = f"{base}.{scope}" if scope else base
        self.parts = []
        self.width = 0
        for text in spec["parts"]:
            path, low, width = self.slice(f"{where}.{text}", variables, missing)
            if path is not None:
                self.parts.append((variables[path][0], low, (1 << width) - 1))
                self.width += width
        self.used = compile_expression(spec["used"], where, variables, missing, codes)
        self.load = compile_expression(spec["load"], where, variables, missing, codes) if spec["load"] else None
        self.gate = resolve(f"{where}.{spec['gate']}.gclk", variables, missing, codes) if spec["gate"] else None
        self.reset = resolve(f"{base}.core_rst_n", variables, missing, codes)
        self.codes = {code for code, _, _ in self.parts}
        codes |= self.codes
        self.used_cycles = self.unused_cycles = 0
        self.toggles_used = self.toggles_unused = 0
        self.loads = self.same_loads = 0

        # Toggles that made the value now held, and whether an edge took it
        self.life_toggles = 0
        self.life_used = False

    @staticmethod
    def slice(path, variables, missing):
        found = re.fullmatch(r"(.+)#(\d+)/(\d+)", path)
        if found:
            name = found.group(1)
            if name not in variables:
                missing.append(name)
                return None, 0, 0
            size = variables[name][1] // int(found.group(3))
            return name, size * int(found.group(2)), size
        found = re.fullmatch(r"(.+)@(\d+):(\d+)", path)
        if found:
            name = found.group(1)
            high, low = int(found.group(2)), int(found.group(3))
            if name not in variables or high >= variables[name][1]:
                missing.append(path)
                return None, 0, 0
            return name, low, high - low + 1
        if path not in variables:
            missing.append(path)
            return None, 0, 0
        return path, 0, variables[path][1]

    def value(self, values):
        return tuple((values[code] >> low) & mask for code, low, mask in self.parts)

    def close_life(self):
        if self.life_used:
            self.toggles_used += self.life_toggles
        else:
            self.toggles_unused += self.life_toggles


def resolve(path, variables, missing, codes):
    if path not in variables:
        missing.append(path)
        return None
    codes.add(variables[path][0])
    return variables[path][0]


def compile_expression(text, base, variables, missing, codes):
    def code(found):
        name = resolve(f"{base}.{found.group(1)}", variables, missing, codes)
        return "0" if name is None else f"V[{name!r}]"
    return compile(re.sub(r"\{([^}]+)\}", code, text), text, "eval")


def count(trace, groups, counters, bases):
    with open(trace) as handle:
        variables, scale = read_header(handle)
        missing = []
        watched = set()
        clock = resolve(f"{bases['top']}.clk", variables, missing, watched)
        members = []
        for entry in groups:
            base = bases[entry["level"]]
            entry["objects"] = [Member(spec, base, entry["scope"], variables, missing, watched)
                                for spec in entry["members"]]
            members += entry["objects"]
        tallies = [[label, compile_expression(text, bases[level], variables, missing, watched), 0]
                   for level, label, text in counters]
        if missing:
            raise CheckError("not in the trace: " + ", ".join(sorted(set(missing))))

        by_code = {}
        for item in members:
            for code in item.codes:
                by_code.setdefault(code, []).append(item)

        values = {}
        pending = {}
        environment = {"V": values, "bit": bit}
        state = {"started": False, "cycles": 0, "time": None}

        def settle():
            if not state["started"]:
                values.update(pending)
                pending.clear()
                state["started"] = True
                absent = watched - set(values)
                if absent:
                    raise CheckError(f"no initial value of {len(absent)} traced signals")
                return
            # A rising edge samples the values of the cycle that it ends, so the
            # qualifiers are taken before this time step's changes are applied
            edge = pending.get(clock) == 1 and values[clock] == 0
            loading = []
            if edge:
                state["cycles"] += 1
                for item in members:
                    if eval(item.used, environment):
                        item.used_cycles += 1
                        item.life_used = True
                    else:
                        item.unused_cycles += 1
                    if not values[item.reset]:
                        continue
                    if item.gate is not None:
                        load = pending.get(item.gate) == 1 and values[item.gate] == 0
                    elif item.load is not None:
                        load = bool(eval(item.load, environment))
                    else:
                        load = True
                    if load:
                        loading.append(item)
                for tally in tallies:
                    tally[2] += bool(eval(tally[1], environment))
            touched = {item for code in pending if code in by_code for item in by_code[code]}
            before = {item: item.value(values) for item in touched | set(loading)}
            values.update(pending)
            pending.clear()
            for item in touched:
                after = item.value(values)
                toggles = sum((old ^ new).bit_count() for old, new in zip(before[item], after))
                if toggles:
                    item.close_life()
                    item.life_toggles = toggles
                    item.life_used = False
            for item in loading:
                item.loads += 1
                if item.value(values) == before[item]:
                    item.same_loads += 1

        for line in handle:
            head = line[:1]
            if head == "#":
                if not line[1:].strip().isdigit():
                    raise CheckError(f"unparsed trace line after {state['time']}: {line.strip()}")
                time = int(line[1:])
                if state["time"] is not None and time < state["time"]:
                    raise CheckError(f"the trace goes back from {state['time']} to {time}")
                if state["time"] is not None and time > state["time"]:
                    settle()
                state["time"] = time
            elif head in ("0", "1"):
                code = line[1:].strip()
                if not code:
                    raise CheckError(f"unparsed trace line at {state['time']}: {line.strip()}")
                if code in watched:
                    pending[code] = int(head)
            elif head == "b":
                fields = line[1:].split()
                if len(fields) != 2:
                    raise CheckError(f"unparsed trace line at {state['time']}: {line.strip()}")
                digits, code = fields
                if code in watched:
                    try:
                        pending[code] = int(digits, 2)
                    except ValueError:
                        raise CheckError(f"unknown bits {digits} at {state['time']} for code {code}")
            elif head in ("x", "z", "X", "Z"):
                if line[1:].strip() in watched:
                    raise CheckError(f"unknown value at {state['time']}: {line.strip()}")
            elif head in ("r", "s"):
                if line.split()[-1] in watched:
                    raise CheckError(f"unexpected value line at {state['time']}: {line.strip()}")
            elif line.strip() and head != "$":
                raise CheckError(f"unparsed trace line at {state['time']}: {line.strip()}")
        if state["time"] is None:
            raise CheckError("the trace holds no time step")
        settle()
        for item in members:
            item.close_life()
        if state["cycles"] == 0:
            raise CheckError("no rising edge of clk in the trace")
        return state["cycles"], state["time"], scale, tallies


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def clocking(entry):
    kinds = {"gated" if spec["gate"] else "enable" if spec["load"] else "every cycle" for spec in entry["members"]}
    return "/".join(sorted(kinds))


def rate(toggles, cycles):
    return f"{toggles / cycles:.2f}" if cycles else "-"


def table(groups, cycles):
    header = ["group", "level", "regs", "bits", "clocking", "cycles", "used", "unused", "toggles",
              "rate used", "rate unused", "unused %", "loads", "same", "same %", "qualifier"]
    rows = []
    for entry in groups:
        objects = entry["objects"]
        used = sum(item.used_cycles for item in objects)
        unused = sum(item.unused_cycles for item in objects)
        toggles_used = sum(item.toggles_used for item in objects)
        toggles_unused = sum(item.toggles_unused for item in objects)
        total = toggles_used + toggles_unused
        loads = sum(item.loads for item in objects)
        same = sum(item.same_loads for item in objects)
        rows.append([entry["name"], entry["level"], str(len(objects)), str(sum(item.width for item in objects)),
                     clocking(entry), str(cycles), str(used), str(unused), str(total),
                     rate(toggles_used, used), rate(toggles_unused, unused),
                     f"{100 * toggles_unused / total:.1f}" if total else "-",
                     str(loads), str(same), f"{100 * same / loads:.1f}" if loads else "-", entry["label"]])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    left = {0, 1, 4, 15}
    for row in [header] + rows:
        cells = [cell.ljust(width) if column in left else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def trace_scopes(groups, counters, bases):
    paths = [(bases["top"], "clk")]
    for entry in groups:
        paths.append((bases[entry["level"]], "core_rst_n"))
        base = f"{bases[entry['level']]}.{entry['scope']}" if entry["scope"] else bases[entry["level"]]
        for spec in entry["members"]:
            paths += [(base, re.sub(r"[#@].*$", "", text)) for text in spec["parts"]]
            paths += [(base, f"{spec['gate']}.gclk")] if spec["gate"] else []
            for text in (spec["used"], spec["load"] or ""):
                paths += [(base, path) for path in re.findall(r"\{([^}]+)\}", text)]
    for level, _, text in counters:
        paths += [(bases[level], path) for path in re.findall(r"\{([^}]+)\}", text)]
    return {f"{base}.{path}".rsplit(".", 1)[0] for base, path in paths}


def main():
    parser = argparse.ArgumentParser(description="Toggles of the widest datapath registers in used and unused cycles")
    parser.add_argument("--work", default=str(WORK), help="build and trace folder")
    parser.add_argument("--part", default="u_part0", help="partition instance")
    parser.add_argument("--trace", help="read this trace of the workload run, with its log beside it as .log")
    args = parser.parse_args()

    try:
        design = json.loads((ROOT / "design.json").read_text())
        dut = f"{design['bench']['top']}.dut"
        bases = {"part": f"{dut}.{args.part}", "top": dut}
        groups, counters = register_groups(read_sizes())

        # Trace of the workload run
        if args.trace:
            trace = Path(os.path.abspath(args.trace))
            if not trace.is_file():
                raise CheckError(f"no trace {trace}")
            closed = check_log(trace.with_suffix(".log"))
        else:
            work = Path(os.path.abspath(args.work))
            work.mkdir(parents=True, exist_ok=True)
            binary = build(design, work)
            trace = work / "workload.vcd"
            log = work / "workload.log"
            run_bench(binary, workload_run(design), trace, log, trace_scopes(groups, counters, bases))
            closed = check_log(log)
            if not trace.is_file():
                raise CheckError(f"the run wrote no trace {trace}")

        # Counts
        print(f"trace: {shown(trace)} ({trace.stat().st_size / 1e6:.1f} MB)", flush=True)
        try:
            cycles, end, scale, tallies = count(trace, groups, counters, bases)
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"cannot read the trace: {error}")
        if end != closed:
            raise CheckError(f"the trace ends at {end}, but the run closed it at {closed}")
    except CheckError as error:
        fail(str(error))

    print(f"window: 0 to {end * scale:.1f} ns, the whole workload run, {cycles} rising edges of clk")
    print()
    table(groups, cycles)
    print()
    print("used and unused are register-cycles with the qualifier set and clear, so they add up to")
    print("cycles times regs. The rates are bit toggles per register-cycle. A toggle counts as used")
    print("when the value that it made is consumed in some cycle before the register changes again.")
    print("Loads are clock edges of every-cycle registers, cycles with the hold multiplexer enabled,")
    print("or pulses of the clock gate, all out of reset. same counts the loads that keep the value.")
    print()
    for label, _, number in tallies:
        print(f"{label}: {number}")


if __name__ == "__main__":
    main()
