#!/usr/bin/env bash
# Proof that bit 1 of a block end offset is 0 wherever the group engine steps by one block
#
# Usage: scripts/prove_end_offset.sh [GROUP_FILE] [GROUP]
# Checks cfs_fill_group (default rtl/slice/cfs_fill_group.v, GROUP 1) with SymbiYosys, from a reset
# and with any inputs, given that every line-offset entry the engine starts from holds a block
# address with bits 1:0 clear. A cover run shows that the one-block step is reachable after a line
# start. Exits 1 unless the proof and the cover both pass.
set -euo pipefail
cd "$(dirname "$0")/.."

source_file=$(realpath "${1:-rtl/slice/cfs_fill_group.v}")
group=${2:-1}
out=build/prove_end_offset
rm -rf "$out"
mkdir -p "$out"

echo "prove_end_offset: checking $source_file, GROUP $group"
if [ ! -f "$source_file" ] || ! grep -q '^endmodule' "$source_file"; then
    echo "prove_end_offset: FAIL, no module in $source_file"
    exit 1
fi

# Append the properties inside the module, which sees its own nets
python3 - "$source_file" "$out/group_checked.v" <<'EOF'
import sys
text = open(sys.argv[1]).read()
cut = text.rstrip().rfind('endmodule')
properties = """
`ifdef FORMAL
    reg formal_started = 1'b0;

    always @(posedge clk)
        formal_started <= 1'b1;

    always @(*) begin
        if (!formal_started)
            assume (reset);
        if (row_take && need_init)
            assume (row_data[1:0] == 2'b00);
        if (formal_started && step_one)
            assert (one_end_second[1] == 1'b0);
    end

    always @(*)
        if (formal_started && ready)
            cover (step_one && ~block[8] && block[0]);
`endif
endmodule
"""
open(sys.argv[2], 'w').write(text[:cut] + properties)
EOF

cat > "$out/end_offset.sby" <<EOF
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -sv -formal group_checked.v
chparam -set GROUP $group cfs_fill_group
prep -top cfs_fill_group

[files]
group_checked.v
EOF

status=0
for task in prove cover; do
    echo "prove_end_offset: running $task"
    if (cd "$out" && sby -f end_offset.sby "$task" > "$task.log" 2>&1); then
        echo "prove_end_offset: $task PASS"
    else
        grep -E 'failed|DONE|ERROR' "$out/$task.log" | sed 's/^/    /' || true
        echo "prove_end_offset: $task FAIL (see $out/$task.log)"
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "prove_end_offset: PASS"
else
    echo "prove_end_offset: FAIL"
fi
exit "$status"
