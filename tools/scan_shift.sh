#!/usr/bin/env bash
# Scan shift test of the routed netlist in poppy, zero delay, with the kit's cell models
set -u

cd "$(dirname "$0")/.."

netlist=build/flow/final.v
chains=build/flow/scan_chains.tsv
case_file=""
out=build/scan_shift
threads=4
seed=1
chain_count=12

usage() {
  echo "usage: tools/scan_shift.sh [--netlist FILE] [--chains FILE] [--case FILE] [--out DIR] [--threads N] [--seed N]"
  echo "A case file damages copies of the netlist or chain file before the run:"
  echo "  swap CHAIN POSITION   stages POSITION and POSITION+1 trade places in the netlist"
  echo "  drop CHAIN POSITION   the chain file loses that stage, so the chain looks one shorter"
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --chains) chains="$2"; shift 2 ;;
    --case) case_file="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
[[ "$threads" =~ ^[1-9][0-9]*$ && "$seed" =~ ^[0-9]+$ ]] || { usage; exit 2; }
if [ "$threads" -gt 4 ]; then
  threads=4
fi

stop() {
  echo "scan shift: $1"
  echo "0 passed, $chain_count failed"
  exit 1
}

# inputs
for file in "$netlist" "$chains" ${case_file:+"$case_file"}; do
  [ -s "$file" ] || stop "$file is missing or empty (the netlist and chain file come from make layout)"
done
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -d "$kit_models" ] || stop "no cell models in $kit_models"

# The layout may be rebuilt while we run, so the test reads copies.
rm -rf "$out/in" "$out/models"
rm -f "$out/scan_chains.svh" "$out/sources.f" "$out/scan_shift.log"
mkdir -p "$out/in" "$out/models"
cp "$netlist" "$out/in/final.v"
cp "$chains" "$out/in/scan_chains.tsv"
netlist=$out/in/final.v
chains=$out/in/scan_chains.tsv
echo "netlist $netlist, chain file $chains"

# damage from the case file
if [ -n "$case_file" ]; then
  echo "case $case_file"
  while read -r action chain position rest; do
    case "$action" in
      ""|"#"*) continue ;;
    esac
    [[ "$chain" =~ ^[0-9]+$ && "$position" =~ ^[0-9]+$ && -z "$rest" ]] \
      || stop "unparsed case line: $action $chain $position $rest"
    case "$action" in
      swap)
        names=$(awk -F'\t' -v chain="$chain" -v position="$position" \
          '$1 == chain && ($3 == position || $3 == position + 1 || $3 == position + 2) { print $4 }' "$chains")
        [ "$(echo "$names" | wc -l)" -eq 3 ] || stop "chain $chain has no stages $position to $((position + 2))"
        mv "$netlist" "$netlist.intact"
        # The three SI nets rotate, so that the chain passes the second
        # stage before the first and keeps its length.
        awk -v first="$(sed -n 1p <<< "$names")" -v second="$(sed -n 2p <<< "$names")" \
            -v third="$(sed -n 3p <<< "$names")" '
          FNR == 1 { pass++ }
          $1 ~ /_ASAP7_75t_/ { current = "" }
          $1 ~ /_ASAP7_75t_/ && $2 == "\\" first { current = "first" }
          $1 ~ /_ASAP7_75t_/ && $2 == "\\" second { current = "second" }
          $1 ~ /_ASAP7_75t_/ && $2 == "\\" third { current = "third" }
          pass == 1 && current != "" && index($0, ".SI(") {
            net = substr($0, index($0, ".SI(") + 4)
            sub(/\)[,)]?;?[ \t]*$/, "", net)
            si[current] = net
            line[current] = FNR
            found++
            current = ""
          }
          pass == 2 {
            if (FNR == line["first"]) { $0 = replace($0, si["first"], si["third"]) }
            if (FNR == line["second"]) { $0 = replace($0, si["second"], si["first"]) }
            if (FNR == line["third"]) { $0 = replace($0, si["third"], si["second"]) }
            print
          }
          function replace(text, old, new,    at) {
            at = index(text, ".SI(" old)
            return substr(text, 1, at + 3) new substr(text, at + 4 + length(old))
          }
          END {
            if (found != 3) { print "SI pins not found" > "/dev/stderr"; exit 1 }
          }' "$netlist.intact" "$netlist.intact" > "$netlist" \
          || stop "could not swap stages $position and $((position + 1)) of chain $chain"
        rm "$netlist.intact"
        echo "netlist: stages $position and $((position + 1)) of chain $chain swapped"
        ;;
      drop)
        mv "$chains" "$chains.intact"
        awk -F'\t' -v OFS='\t' -v chain="$chain" -v position="$position" '
          FNR == 1 { pass++ }
          pass == 1 { if ($1 == chain && $3 == position) found = 1; next }
          /^# chain / {
            split($0, word, / +/)
            if (word[3] == chain) {
              count = word[5] - 1
              sub(/[0-9]+ flops, scan_out [a-z]+$/, count " flops, scan_out " (count % 2 ? "inverted" : "upright"))
            }
            print
            next
          }
          $1 == chain && $3 == position { next }
          $1 == chain && $3 > position { $3 = $3 - 1; $5 = ($3 + 1) % 2 }
          { print }
          END { if (!found) exit 1 }' "$chains.intact" "$chains.intact" > "$chains" \
          || stop "chain $chain has no stage $position"
        rm "$chains.intact"
        echo "chain file: stage $position of chain $chain dropped"
        ;;
      *) stop "unknown case action $action" ;;
    esac
  done < "$case_file"
fi

# Chain lengths, clocks, parities and stage probes for the testbench. A line
# that fits none of the chain file's forms stops the run.
awk -F'\t' -v chains="$chain_count" '
  function fail(message) {
    print "scan shift: " FILENAME (ending ? "" : ", line " FNR) ": " message > "/dev/stderr"
    bad = 1
    exit 1
  }
  /^# chain / {
    if ($0 !~ /^# chain +[0-9]+ +[a-z_]+ +[0-9]+ flops, scan_out (inverted|upright)$/) fail("unparsed summary: " $0)
    split($0, word, / +/)
    summary_length[word[3] + 0] = word[5]
    summary_polarity[word[3] + 0] = word[7] " " word[8]
    next
  }
  /^#/ { next }
  !header {
    if ($0 != "chain\tclock\tposition\tinstance\tparity") fail("expected the column header, found: " $0)
    header = 1
    next
  }
  {
    if (NF != 5 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $4 !~ /^[^ \\]+$/ || $5 !~ /^[01]$/) fail("unparsed line: " $0)
    chain = $1 + 0
    if (chain >= chains) fail("chain " chain " beyond scan_in")
    wanted = chain == chains - 1 ? "ring_clk" : "core_clk"
    if ($2 != wanted) fail("chain " chain " on " $2 ", not " wanted)
    if ($3 + 0 != length_of[chain] + 0) fail("chain " chain " expected position " length_of[chain] + 0 ", found " $3)
    parity[chain] = parity[chain] $5
    probe[++probes] = "  assign stage_qn[" chain "][" $3 "] = dut.\\" $4 " .QN;"
    length_of[chain]++
  }
  END {
    if (bad) exit 1
    ending = 1
    if (!header) fail("no column header")
    longest = 0
    for (chain = 0; chain < chains; chain++) {
      if (!length_of[chain]) fail("chain " chain " has no stages")
      if (!(chain in summary_length)) fail("no summary line for chain " chain)
      polarity = length_of[chain] % 2 ? "scan_out inverted" : "scan_out upright"
      if (summary_length[chain] != length_of[chain] || summary_polarity[chain] != polarity)
        fail("summary of chain " chain " says " summary_length[chain] " flops, " summary_polarity[chain] \
             ", rows give " length_of[chain])
      if (length_of[chain] > longest) longest = length_of[chain]
    }
    print "localparam int CHAIN_COUNT = " chains ";"
    print "localparam int LONGEST = " longest ";"
    lengths = ""; rings = ""; parities = ""
    for (chain = 0; chain < chains; chain++) {
      separator = chain ? ", " : ""
      lengths = lengths separator length_of[chain]
      rings = rings separator (chain == chains - 1 ? 1 : 0)
      reversed = ""
      for (i = length(parity[chain]); i >= 1; i--) reversed = reversed substr(parity[chain], i, 1)
      parities = parities (chain ? ",\n  " : "  ") longest "'"'"'b" reversed
    }
    print "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '"'"'{" lengths "};"
    print "localparam bit CHAIN_ON_RING [CHAIN_COUNT] = '"'"'{" rings "};"
    print "localparam bit [LONGEST-1:0] STAGE_PARITY [CHAIN_COUNT] = '"'"'{\n" parities "};"
    print "wire [LONGEST-1:0] stage_qn [CHAIN_COUNT];"
    for (i = 1; i <= probes; i++) print probe[i]
  }' "$chains" > "$out/scan_chains.svh" || stop "chain file $chains refused"

# The kit models only the RVT cells, so the LVT and SLVT ones are renamed copies.
for file in "$kit_models"/asap7sc7p5t_*_RVT_*.v; do
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$out/models/$(basename "$file" .v)_$vt.v"
  done
done
{
  echo "+incdir+$out"
  ls "$out"/models/*.v
  ls tb/models/fakeram_*.sv
  echo "$netlist"
  echo tests/scan/scan_shift_tb.sv
} > "$out/sources.f"

# run
log=$out/scan_shift.log
start=$(date +%s)
poppy sim -f "$out/sources.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" --seed "$seed" "+seed=$seed" > "$log" 2>&1
status=$?
echo "simulator exit $status after $(( $(date +%s) - start )) s, log $log"

grep -E "^chain [0-9]+: " "$log" | head -n 40
sed -n '/scan_out errors  /,/^[0-9]* passed, [0-9]* failed$/p' "$log" | grep -v -E "passed, .* failed$"
closing=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
if [ -z "$closing" ]; then
  tail -n 20 "$log"
  stop "no verdict from the testbench"
fi
echo "$closing"
if [ "$status" -ne 0 ] || [ "$closing" != "$chain_count passed, 0 failed" ]; then
  exit 1
fi
