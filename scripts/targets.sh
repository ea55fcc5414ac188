#!/usr/bin/env bash
# Project target checks
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

if [ -z "${FLOW_HOME:-}" ]; then
    echo "targets: ERROR FLOW_HOME is not set"
    exit 2
fi

out=${TARGETS_BUILD:-build/targets}
timeout_s=${TARGETS_TIMEOUT:-3600}
mkdir -p "$out"

slice_odb=${TARGETS_SLICE_ODB:-build/flow/cfs_slice/results/6_final.odb}
encoder_odb=${TARGETS_ENCODER_ODB:-build/flow/cfs_encoder/results/6_final.odb}
top_odb=${TARGETS_TOP_ODB:-build/flow/cfs_top/results/6_final.odb}
export TARGETS_SLICE_ODB=$slice_odb TARGETS_ENCODER_ODB=$encoder_odb TARGETS_TOP_ODB=$top_odb

checks=("$@")
if [ ${#checks[@]} -eq 0 ]; then
    checks=(utilization channels vt ir power)
fi

missed=()
broken=()

say() {
    echo "targets: $*"
}

# Record one part's exit code: 0 passed, 1 missed, anything else could not run
record() {
    local name=$1 code=$2
    case $code in
        0) ;;
        1) missed+=("$name") ;;
        *) broken+=("$name") ;;
    esac
}

need_tool() {
    if ! command -v "$1" >/dev/null; then
        say "ERROR $1 is not installed"
        return 1
    fi
}

# Layout checks
layout=()
for check in "${checks[@]}"; do
    case $check in
        utilization|channels|vt) layout+=("$check") ;;
        ir|power) ;;
        *)
            say "ERROR unknown check '$check'; the checks are utilization channels vt ir power"
            exit 2
            ;;
    esac
done

if [ ${#layout[@]} -gt 0 ]; then
    say "layout checks: ${layout[*]}"
    if need_tool openroad; then
        TARGETS_STAGE=layout TARGETS_CHECKS="${layout[*]}" timeout "$timeout_s" \
            openroad -no_init -exit -threads 2 scripts/targets.tcl >"$out/layout.log" 2>&1
        code=$?
        grep '^targets: ' "$out/layout.log"
        if [ $code -gt 2 ]; then
            say "ERROR openroad stopped with code $code, see $out/layout.log"
            tail -n 5 "$out/layout.log" | sed 's/^/    /'
        elif ! grep -q '^targets: \(all passed\|missed: [0-9]*\|could not run: [0-9]*, missed: [0-9]*\)$' "$out/layout.log"; then
            say "ERROR the layout checks gave no verdict, see $out/layout.log"
            code=2
        fi
        record layout "$code"
    else
        record layout 2
    fi
fi

# Static IR drop of a partition and the top
if [[ " ${checks[*]} " == *" ir "* ]]; then
    say "ir: worst partition's drop plus the top's, per rail"
    python3 - "${TARGETS_IR_MAX:-3}" \
        cfs_top "${TARGETS_TOP_REPORT:-build/signoff/cfs_top/report.json}" \
        cfs_slice "${TARGETS_SLICE_REPORT:-build/signoff/cfs_slice/report.json}" \
        cfs_encoder "${TARGETS_ENCODER_REPORT:-build/signoff/cfs_encoder/report.json}" <<'EOF'
import json
import re
import sys

limit = float(sys.argv[1])
levels = dict(zip(sys.argv[2::2], sys.argv[3::2]))
rails = ("VDD", "VSS")


class CannotRun(Exception):
    pass


def drops(level, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{level}: cannot read {path}: {error}")
    if report.get("top") != level:
        raise CannotRun(f"{level}: {path} is the report of {report.get('top')!r}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{level}: {path} holds no ir check (verdict {report.get('verdict')})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        # An item that could not be solved carries its reason and no value.
        if item.get("status") == "error":
            raise CannotRun(f"{level}: {name} was not solved: {item.get('text')}")
        match = re.match(r"([-+0-9.eE]+) % \(at most ", item.get("text", ""))
        if not match:
            raise CannotRun(f"{level}: cannot read the drop in {name}: {item.get('text')!r}")
        found[net] = float(match.group(1))
    for rail in rails:
        if rail not in found:
            raise CannotRun(f"{level}: {path} gives no drop for {rail} (nets: {', '.join(found) or 'none'})")

    # The check's own figure is the worst rail, so it must agree with the items.
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None or abs(figure - max(found.values())) > 1e-4 * max(1.0, figure):
        raise CannotRun(f"{level}: the items give {max(found.values())} % but the figure ir_drop_pct is {figure}")
    print(f"targets: ir {level}: " + ", ".join(f"{rail} {found[rail]:.4g}%" for rail in rails)
          + f" (verdict {report.get('verdict')}, from {path})")
    return found


try:
    results = {level: drops(level, path) for level, path in levels.items()}
except CannotRun as error:
    print(f"targets: ir: ERROR {error}")
    sys.exit(2)

failed = 0
for rail in rails:
    worst = max(("cfs_slice", "cfs_encoder"), key=lambda level: results[level][rail])
    total = results["cfs_top"][rail] + results[worst][rail]
    verdict = "PASS" if total <= limit else "MISS"
    failed += verdict == "MISS"
    print(f"targets: ir {rail}: top {results['cfs_top'][rail]:.4g}% + {worst} {results[worst][rail]:.4g}%"
          f" = {total:.4g}%, limit {limit:g}%: {verdict}")
sys.exit(1 if failed else 0)
EOF
    record ir $?
fi

# Standard-cell power, idle against full load
# Each level's netlist replaces its RTL in the bench (only u_slice0 for the slice, which stands
# for all four), and the bench's activity in each window is read at the typical corner.
power_level() {
    local level=$1 odb=$2 spef=$3 sdc=$4 scope=$5 leaves=$6
    local dir=$out/power/$level
    local cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
    say "power $level: database $odb, parasitics $spef"
    for file in "$odb" "$sdc"; do
        if [ ! -f "$file" ]; then
            say "power $level: ERROR no file $file"
            return 2
        fi
    done
    if [ "$spef" != estimate ] && [ ! -f "$spef" ]; then
        say "power $level: ERROR no parasitics at $spef"
        return 2
    fi
    rm -rf "$dir"
    mkdir -p "$dir/cells"

    # Take copies of the database and parasitics
    # The partitions' flows run alongside and can replace their results in the middle of a check.
    local database=$dir/database.odb parasitics=estimate
    if ! cp "$odb" "$database"; then
        say "power $level: ERROR cannot copy $odb"
        return 2
    fi
    if [ "$spef" != estimate ]; then
        parasitics=$dir/parasitics.spef
        if ! cp "$spef" "$parasitics"; then
            say "power $level: ERROR cannot copy $spef"
            return 2
        fi
    fi

    # Write the netlist from the database that is measured
    say "power $level: writing the netlist"
    cat >"$dir/netlist.tcl" <<EOF
read_db $database
write_verilog $dir/netlist.v
EOF
    if ! timeout "$timeout_s" openroad -no_init -exit -threads 2 "$dir/netlist.tcl" >"$dir/netlist.log" 2>&1 \
        || [ ! -s "$dir/netlist.v" ]; then
        say "power $level: ERROR cannot write the netlist, see $dir/netlist.log"
        return 2
    fi

    # Cell models
    # The kit's flop and latch models are primitives that update in the active region, so a
    # zero-delay netlist races wherever a clock gate or buffer delays a clock. The sequential
    # cells are modelled here with nonblocking updates instead, from the kit's port lists.
    # The kit has models of RVT cells only, and the SLVT cells take the same text.
    local model
    for model in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v; do
        if [ ! -f "$model" ]; then
            say "power $level: ERROR no cell models at $model"
            return 2
        fi
        cp "$model" "$dir/cells/"
        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" >"$dir/cells/slvt_$(basename "$model")"
    done
    if ! python3 - "$cells"/asap7sc7p5t_SEQ_RVT_*.v >"$dir/cells/sequential.v" <<'MODELS'
import re
import sys

text = open(sys.argv[1]).read()
for flavour in ("R", "SL"):
    for name, ports in re.findall(r"^module (\w+)_ASAP7_75t_R \(([^)]*)\);", text, re.M):
        ports = [port.strip() for port in ports.split(",")]
        outputs = [port for port in ports if port in ("Q", "QN", "GCLK")]
        inputs = [port for port in ports if port not in outputs]
        lines = [f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});"]
        lines += [f"    output {'' if port == 'GCLK' else 'reg '}{port};" for port in outputs]
        lines += [f"    input {', '.join(inputs)};"]
        edge = "negedge" if name.startswith(("DFFL", "SDFL")) else "posedge"
        if name.startswith("DFFASRHQN"):
            lines += ["    always @(posedge CLK or negedge RESETN or negedge SETN)",
                      "        if (!RESETN) QN <= 1'b1;", "        else if (!SETN) QN <= 1'b0;", "        else QN <= ~D;"]
        elif name.startswith(("DFFHQN", "DFFLQN")):
            lines += [f"    always @({edge} CLK) QN <= ~D;"]
        elif name.startswith(("DFFHQ", "DFFLQ")):
            lines += [f"    always @({edge} CLK) Q <= D;"]
        elif name.startswith(("SDFH", "SDFL")):
            lines += [f"    always @({edge} CLK) QN <= ~(SE ? SI : D);"]
        elif name.startswith("DHL"):
            lines += ["    always @(CLK or D) if (CLK) Q <= D;"]
        elif name.startswith("DLL"):
            lines += ["    always @(CLK or D) if (!CLK) Q <= D;"]
        elif name.startswith("ICG"):
            lines += ["    reg open;", "    always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;",
                      "    assign GCLK = CLK & open;"]
        else:
            sys.exit(f"no model for {name}")
        print("\n".join(lines + ["endmodule", ""]))
MODELS
    then
        say "power $level: ERROR cannot write the sequential cell models"
        return 2
    fi
    for flavour in R SL; do
        for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
            echo "module ${cell}_ASAP7_75t_$flavour; endmodule"
        done
    done >"$dir/cells/physical.v"

    # Sources of the bench, with the level's netlist in place of its RTL
    local sources
    if ! sources=$(python3 - "$level" "$dir" <<'EOF'
import glob
import json
import sys
import tomllib

level, folder = sys.argv[1:]
design = json.load(open("designs/cfs_top.json"))
config = tomllib.load(open("signoff/cfs_top.toml", "rb"))
own = {"cfs_encoder": "rtl/encoder/", "cfs_top": "rtl/top/", "cfs_slice": None}[level]
files = []
for pattern in design["files"] + [model for macro in config["macro"] for model in macro.get("model", [])]:
    found = sorted(glob.glob(pattern))
    if not found:
        sys.exit(f"no file matches {pattern}")
    files += [name for name in found if not (own and name.startswith(own))]
if level == "cfs_slice":
    files = [f"{folder}/cfs_top.v" if name == "rtl/top/cfs_top.v" else name for name in files]
files += sorted(glob.glob(f"{folder}/cells/*.v")) + [f"{folder}/netlist.v"]
for pattern in design["bench"]["files"]:
    files += sorted(glob.glob(pattern))
print(" ".join(files + [f"{folder}/window.sv"]))
EOF
    ); then
        say "power $level: ERROR cannot list the bench's sources"
        return 2
    fi

    # Give u_slice0 alone the slice's netlist
    if [ "$level" = cfs_slice ]; then
        sed -i 's/^module cfs_slice\b/module cfs_slice_gates/' "$dir/netlist.v"
        sed 's/^\(\s*\)cfs_slice u_slice0 (/\1cfs_slice_gates u_slice0 (/' rtl/top/cfs_top.v >"$dir/cfs_top.v"
        if [ "$(grep -c '^module cfs_slice_gates' "$dir/netlist.v")" != 1 ] \
            || [ "$(grep -c 'cfs_slice_gates u_slice0 (' "$dir/cfs_top.v")" != 1 ]; then
            say "power $level: ERROR cannot put the netlist in place of u_slice0"
            return 2
        fi
    fi

    # Trace from time zero and stop at one edge of a window
    cat >"$dir/window.sv" <<EOF
// Activity up to a window edge
module cfs_power_window;
    real stop_ns;
    string file;
    initial begin
        if (\$value\$plusargs("window_stop_ns=%f", stop_ns) && \$value\$plusargs("window_file=%s", file)) begin
            \$dumpfile(file);
            \$dumpvars(0, $scope);
            #(stop_ns);
            \$display("window: stopping at %0t", \$realtime);
            \$finish;
        end
    end
endmodule
bind cfs_tb cfs_power_window window();
EOF

    # Build the bench
    # Yosys names most cells and nets with a leading underscore, and Verilator leaves those out of
    # the trace unless --trace-underscore is given. The C++ is compiled unoptimized, which halves
    # the build time. Verilator 5.046's gate pass is turned off: with tracing on the top's netlist
    # it leaves a reference to the bench clock outside any function, and the build stops with an
    # internal error in V3Localize. Without the pass the model runs slower and traces the same values.
    local started=$SECONDS
    say "power $level: building the bench on the netlist"
    # shellcheck disable=SC2086
    if ! timeout "$timeout_s" verilator --binary --timing -j 2 --trace-saif --trace-underscore -fno-gate \
        --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module cfs_tb -Mdir "$dir/obj" $sources >"$dir/build.log" 2>&1; then
        say "power $level: ERROR the bench does not build, see $dir/build.log"
        grep -m 5 '%Error' "$dir/build.log" | sed 's/^/    /'
        return 2
    fi
    say "power $level: built in $((SECONDS - started)) s"

    # Whole run for the verdict and the windows
    started=$SECONDS
    timeout "$timeout_s" "$dir/obj/Vcfs_tb" +test=workload +period_ns=0.943 >"$dir/workload.log" 2>&1
    # Verilator's closing report lines start with '- ' and follow the bench's own last line.
    if [ "$(grep -v '^- ' "$dir/workload.log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$dir/workload.log"; then
        say "power $level: ERROR the workload run fails on the netlist, so its activity is not used; see $dir/workload.log"
        grep -m 5 'ERROR' "$dir/workload.log" | sed 's/^/    /'
        return 2
    fi
    local name figure idle_start idle_end load_start load_end
    for name in idle_start idle_end load_start load_end; do
        figure=$(sed -n "s/^FIGURE ${name}_ns \([0-9]*\)$/\1/p" "$dir/workload.log")
        if [ -z "$figure" ] || [ "$(grep -c "^FIGURE ${name}_ns " "$dir/workload.log")" != 1 ]; then
            say "power $level: ERROR the workload run prints no single ${name}_ns"
            return 2
        fi
        printf -v "$name" %s "$figure"
    done
    say "power $level: workload passed on the netlist in $((SECONDS - started)) s," \
        "idle $idle_start to $idle_end ns, load $load_start to $load_end ns"
    if ! [ "$idle_start" -lt "$idle_end" ] || ! [ "$idle_end" -le "$load_start" ] || ! [ "$load_start" -lt "$load_end" ]; then
        say "power $level: ERROR the windows are out of order or empty"
        return 2
    fi

    # Traced runs that stop at each window edge
    local edge
    for edge in $(printf '%s\n' "$idle_start" "$idle_end" "$load_start" "$load_end" | sort -nu); do
        started=$SECONDS
        timeout "$timeout_s" "$dir/obj/Vcfs_tb" +test=workload +period_ns=0.943 "+window_stop_ns=$edge" \
            "+window_file=$dir/stop_$edge.saif" >"$dir/stop_$edge.log" 2>&1
        if ! grep -q '^window: stopping' "$dir/stop_$edge.log" || grep -q 'ERROR\|BENCH FAIL' "$dir/stop_$edge.log" \
            || [ ! -s "$dir/stop_$edge.saif" ]; then
            say "power $level: ERROR no activity up to $edge ns, see $dir/stop_$edge.log"
            return 2
        fi
        say "power $level: activity up to $edge ns traced in $((SECONDS - started)) s," \
            "$(du -h "$dir/stop_$edge.saif" | cut -f1)"
    done

    # Activity of each window, as the difference of the runs at its edges
    local window from to
    for window in idle load; do
        from=${window}_start
        to=${window}_end
        python3 - "${scope//./\/}" "$dir/stop_${!from}.saif" "$dir/stop_${!to}.saif" "$dir/$window.saif" \
            "$(( (${!to} - ${!from}) * 1000 ))" "$leaves" clk=0.943 ring_clk=20 <<'EOF' | sed "s/^window: /targets: power $level: $window window, /"
import re
import sys

scope, start_file, end_file, out_file, window_ps, leaves = sys.argv[1:7]
clocks = {name: float(period) for name, period in (item.split("=") for item in sys.argv[7:])}
scope_path = tuple(scope.split("/"))
leaves = set(leaves.split(",")) - {""}
units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}
header = re.compile(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) ?(.*?) ?\)$")
net_line = re.compile(r"\((\S+) ((?:\((?:T0|T1|TZ|TX|TB|TC|IG) \d+\) ?)+)\)$")
state = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")


class Bad(Exception):
    pass


def kept(path):
    if path[:len(scope_path)] != scope_path:
        return False
    # A partition at the top is a macro there, so only its own pins are kept.
    return not (len(path) > len(scope_path) + 1 and path[len(scope_path)] in leaves)


# Read the nets under the scope
def read(path):
    nets = {}
    instances = []
    stack = []
    fields = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//") or text == "(SAIFILE":
                continue
            if text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):].strip())
                if kept(tuple(stack)):
                    instances.append(tuple(stack))
                continue
            if text == "(NET":
                stack.append(None)
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            match = net_line.match(text)
            if match and stack and stack[-1] is None:
                where = tuple(name for name in stack if name is not None)
                if kept(where):
                    nets[where, match.group(1)] = {key: int(value) for key, value in state.findall(match.group(2))}
                continue
            match = header.match(text)
            if match and not stack:
                fields[match.group(1)] = match.group(2)
                continue
            raise Bad(f"{path} line {number}: cannot read '{text[:100]}'")
    if stack:
        raise Bad(f"{path} ends inside {'/'.join(name or 'NET' for name in stack)}")
    match = re.fullmatch(r"(\d+) ?(fs|ps|ns)", fields.get("TIMESCALE", ""))
    if not match or not fields.get("DURATION", "").isdigit():
        raise Bad(f"{path} has no TIMESCALE or DURATION")
    if scope_path not in instances:
        raise Bad(f"{path} holds no instance {scope}")
    return int(fields["DURATION"]) * int(match.group(1)) * units[match.group(2)], nets, instances


try:
    start_ps, start_nets, _ = read(start_file)
    end_ps, end_nets, instances = read(end_file)
    if set(start_nets) != set(end_nets):
        raise Bad(f"{start_file} and {end_file} trace different nets under {scope}")
    duration = end_ps - start_ps
    if duration != float(window_ps):
        raise Bad(f"the traces end at {start_ps:.0f} and {end_ps:.0f} ps, {duration:.0f} ps apart,"
                  f" and the window lasts {window_ps} ps")

    # Subtract the run that stops at the start
    window = {}
    for key, end in end_nets.items():
        counts = {name: end.get(name, 0) - start_nets[key].get(name, 0) for name in end}
        name = "/".join(key[0] + (key[1],))
        if min(counts.values()) < 0:
            raise Bad(f"{name} counts fewer events at the end of the window than at its start")
        if sum(counts.get(field, 0) for field in ("T0", "T1", "TZ", "TX", "TB")) != duration:
            raise Bad(f"the states of {name} do not add up to the window, {counts}")
        window[key] = counts

    # Every clock runs at its own rate through the window
    for clock, period in clocks.items():
        key = (scope_path, clock)
        if key not in window:
            raise Bad(f"no clock {clock} at {scope}")
        expected = 2 * duration / (period * 1e3)
        if abs(window[key]["TC"] - expected) > 2:
            raise Bad(f"{clock} toggles {window[key]['TC']} times, not {expected:.0f}")
        print(f"window: {clock} toggles {window[key]['TC']} times in {duration / 1e3:g} ns")
except (Bad, OSError, ValueError) as error:
    print(f"window: ERROR {error}")
    sys.exit(2)

# Write the window with the scope's parents as empty instances
by_instance = {}
for (where, name), counts in window.items():
    by_instance.setdefault(where, []).append((name, counts))
with open(out_file, "w") as stream:
    stream.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "cfs_power_window")\n'
                 f"(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {duration:.0f})\n")
    for depth, name in enumerate(scope_path[:-1]):
        stream.write(" " * depth + f"(INSTANCE {name}\n")
    open_path = scope_path[:-1]
    for where in sorted(instances):
        while open_path != where[:len(open_path)]:
            open_path = open_path[:-1]
            stream.write(" " * len(open_path) + ")\n")
        stream.write(" " * len(open_path) + f"(INSTANCE {where[-1]}\n")
        open_path = where
        if where in by_instance:
            stream.write(" " * len(where) + "(NET\n")
            for name, counts in by_instance[where]:
                fields = " ".join(f"({key} {value:.0f})" for key, value in counts.items())
                stream.write(" " * (len(where) + 1) + f"({name} {fields})\n")
            stream.write(" " * len(where) + ")\n")
    while open_path:
        open_path = open_path[:-1]
        stream.write(" " * len(open_path) + ")\n")
    stream.write(")\n")
print(f"window: {len(window)} nets in {len(instances)} instances under {scope}")
EOF
        if [ "${PIPESTATUS[0]}" -ne 0 ]; then
            say "power $level: ERROR cannot form the activity of the $window window"
            return 2
        fi
    done

    # Macro models of the level
    local macro_libs="" views=${TARGETS_VIEWS_DIR:-build/flow/cfs_top/views}
    case $level in
        cfs_slice) macro_libs="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" ;;
        cfs_encoder) macro_libs="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" ;;
        cfs_top) macro_libs="$views/cfs_slice_tt.lib $views/cfs_encoder_tt.lib" ;;
    esac

    # Macro models without their clock-to-output arcs
    # The power engine carries activity through no such arc, so the cells that only macros feed
    # would keep none of the trace's activity. targets.tcl puts back the slews that the arcs gave.
    local lib plain_libs="" code
    mkdir -p "$dir/macros"
    for lib in $macro_libs; do
        plain_libs+=" $dir/macros/$(basename "${lib%.gz}")"
    done
    # shellcheck disable=SC2086
    if ! python3 - "$level" "$dir/macros" $macro_libs <<'EOF'
import gzip
import os
import re
import sys

level, folder, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
start = re.compile(r"\btiming\s*\(\s*\)\s*\{")
kind = re.compile(r"\btiming_type\s*:\s*\"?(\w+)\"?\s*;")
for source in sources:
    try:
        with (gzip.open if source.endswith(".gz") else open)(source, "rt") as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"cannot read {source}: {error}")

    # Drop each timing group of a rising_edge or falling_edge arc
    parts = []
    position = 0
    dropped = 0
    for match in start.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        else:
            sys.exit(f"{source}: the timing group at offset {match.start()} does not close")
        found = kind.search(text, match.end(), end)
        if found and found.group(1) in ("rising_edge", "falling_edge"):
            parts.append(text[position:match.start()])
            position = end + 1
            dropped += 1
    parts.append(text[position:])
    result = "".join(parts)
    left = [found for found in kind.findall(result) if found in ("rising_edge", "falling_edge")]
    if left or result.count("{") != result.count("}"):
        sys.exit(f"{source}: {len(left)} clock-to-output arcs are left after {dropped} were dropped")
    target = os.path.join(folder, os.path.basename(source.removesuffix(".gz")))
    with open(target, "w") as stream:
        stream.write(result)
    print(f"targets: power {level}: {os.path.basename(source)} read with its {dropped} clock-to-output arcs"
          " left out")
EOF
    then
        say "power $level: ERROR cannot write the macro models without clock-to-output arcs"
        return 2
    fi

    # Slews with the full macro models
    started=$SECONDS
    TARGETS_STAGE=slews TARGETS_POWER_LEVEL=$level TARGETS_POWER_ODB=$database TARGETS_POWER_SOURCE=$odb \
        TARGETS_POWER_SPEF=$parasitics TARGETS_POWER_SPEF_SOURCE=$spef TARGETS_POWER_SDC=$sdc \
        TARGETS_POWER_SCOPE=${scope//./\/} TARGETS_POWER_MACRO_LIBS=$macro_libs \
        TARGETS_POWER_SLEWS=$dir/slews.txt \
        timeout "$timeout_s" openroad -no_init -exit -threads 2 scripts/targets.tcl >"$dir/slews.log" 2>&1
    code=$?
    grep '^targets: ' "$dir/slews.log" | grep -v 'all passed$'
    if [ $code -ne 0 ] || [ ! -s "$dir/slews.txt" ]; then
        say "power $level: ERROR the slews of the full macro models were not recorded (code $code)," \
            "see $dir/slews.log"
        return 2
    fi
    say "power $level: slews of the full macro models recorded in $((SECONDS - started)) s"

    # Power of each window
    for window in idle load; do
        started=$SECONDS
        TARGETS_STAGE=power TARGETS_POWER_LEVEL=$level TARGETS_POWER_ODB=$database TARGETS_POWER_SOURCE=$odb \
            TARGETS_POWER_SPEF=$parasitics TARGETS_POWER_SPEF_SOURCE=$spef TARGETS_POWER_SDC=$sdc \
            TARGETS_POWER_SCOPE=${scope//./\/} TARGETS_POWER_MACRO_LIBS="${plain_libs# }" \
            TARGETS_POWER_SLEWS=$dir/slews.txt \
            TARGETS_POWER_WINDOW=$window TARGETS_POWER_ACTIVITY=$dir/$window.saif \
            timeout "$timeout_s" openroad -no_init -exit -threads 2 scripts/targets.tcl >"$dir/power_$window.log" 2>&1
        code=$?
        grep '^targets: ' "$dir/power_$window.log" | grep -v 'all passed$'
        if [ $code -ne 0 ]; then
            say "power $level: ERROR the power analysis of the $window window stopped with code $code," \
                "see $dir/power_$window.log"
            return 2
        fi
        if [ "$(grep -c "^figure $level $window " "$dir/power_$window.log")" != 1 ] \
            || [ "$(grep -c "^basis $level " "$dir/power_$window.log")" != 1 ]; then
            say "power $level: ERROR no single figure in $dir/power_$window.log"
            return 2
        fi
        grep "^figure \|^basis " "$dir/power_$window.log" >>"$dir/figures"
        say "power $level: $window window analysed in $((SECONDS - started)) s"
    done
}

if [[ " ${checks[*]} " == *" power "* ]]; then
    say "power: standard cells at the typical corner with the gate-level activity of the workload run," \
        "SRAMs and partitions left out"
    levels=${TARGETS_POWER_LEVELS:-cfs_encoder cfs_slice cfs_top}
    status=0
    for tool in openroad verilator python3; do
        need_tool $tool || status=2
    done
    mkdir -p "$out/power"
    rm -f "$out/power/figures"
    if [ $status -eq 0 ]; then
        for level in $levels; do
            case $level in
                cfs_encoder) odb=$encoder_odb scope=cfs_tb.dut.u_encoder leaves="" ;;
                cfs_slice) odb=$slice_odb scope=cfs_tb.dut.u_slice0 leaves="" ;;
                cfs_top) odb=$top_odb scope=cfs_tb.dut leaves=u_encoder,u_slice0,u_slice1,u_slice2,u_slice3 ;;
                *) say "power: ERROR unknown level $level"; status=2; break ;;
            esac
            variable=TARGETS_$(echo "${level#cfs_}" | tr a-z A-Z)_SPEF
            spef=${!variable:-$(dirname "$odb")/6_final.spef}
            if power_level "$level" "$odb" "$spef" "flow/$level/func.sdc" "$scope" "$leaves"; then
                cat "$out/power/$level/figures" >>"$out/power/figures"
            else
                status=2
                break
            fi
        done
    fi
    if [ $status -eq 0 ]; then
        python3 - "${TARGETS_IDLE_MAX:-15}" "$out/power/figures" <<'EOF'
import sys

limit = float(sys.argv[1])
copies = {"cfs_encoder": 1, "cfs_slice": 4, "cfs_top": 1}
power = {}
basis = {}
for line in open(sys.argv[2]):
    kind, level, rest = line.rstrip("\n").split(" ", 2)
    if kind == "figure":
        window, milliwatts = rest.split()
        power.setdefault(level, {})[window] = float(milliwatts)
    else:
        basis.setdefault(level, set()).add(rest)
for level, windows in power.items():
    if len(basis[level]) != 1 or set(windows) != {"idle", "load"}:
        print(f"targets: power {level}: ERROR the windows do not rest on one database")
        sys.exit(2)
    note = " (u_slice0, standing for all four)" if level == "cfs_slice" else ""
    print(f"targets: power {level}{note}: idle {windows['idle']:.4f} mW, load {windows['load']:.4f} mW,"
          f" idle/load {100 * windows['idle'] / windows['load']:.2f}%; {next(iter(basis[level]))}")
missing = [level for level in copies if level not in power]
if missing:
    print(f"targets: power design: ERROR not judged without {' and '.join(missing)}")
    sys.exit(2)
idle = sum(copies[level] * windows["idle"] for level, windows in power.items())
load = sum(copies[level] * windows["load"] for level, windows in power.items())
share = 100 * idle / load
verdict = "PASS" if share <= limit else "MISS"
print(f"targets: power design (4 slices, 1 encoder, the top's own cells): idle {idle:.4f} mW,"
      f" load {load:.4f} mW, idle/load {share:.2f}%, limit {limit:g}%: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
EOF
        status=$?
    fi
    record power $status
fi

# Summary
say "missed: ${missed[*]:-none}; could not run: ${broken[*]:-none}"
if [ ${#broken[@]} -gt 0 ]; then
    exit 2
fi
[ ${#missed[@]} -eq 0 ]
