#!/bin/sh
set -u
out=$1
jobs=${2:-2}
rtl=${3:-.}
rm -rf "$out"
mkdir -p "$out/runs"

# the limit of each run kind from its goal in the limits
limits=$(python3 -c "
import tomllib
goals = tomllib.load(open('signoff/ide_tx.limits.toml', 'rb'))['goal']
figures = {'latency': 'mac_latency_max', 'keys': 'mac_latency_max', 'workload': 'workload_mac_latency_max',
           'one_stream': 'one_stream_mac_latency_max', 'headers3': 'headers3_mac_latency_max'}
for kind, figure in figures.items():
    found = [goal['max'] for goal in goals if goal['figure'] == 'bench_' + figure]
    print(kind, *found)
" 2>/dev/null)
echo "$limits" | awk 'NF != 2 || $2 !~ /^[0-9]+$/ { bad = 1 } END { exit bad || NR != 5 }' || {
  echo "LATENCY SWEEP FAIL: no single MAC latency limit for each of latency, keys, workload, one_stream and headers3 in signoff/ide_tx.limits.toml"
  exit 2
}
echo "$limits" > "$out/limits.txt"

# kit models, then the design from the rtl root and the bench from the project
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
{
  for macro in core_behavioral 64x64_c2 256x64_c2 512x64_c2; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_bm_bist.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  python3 -c "
import json
design = json.load(open('designs/ide_tx.json'))
print('\n'.join('$rtl/' + name for name in design['files']))
print('\n'.join(design['bench']['files']))
"
} > "$out/files.f"
for file in $(cat "$out/files.f"); do
  [ -r "$file" ] || { echo "LATENCY SWEEP FAIL: missing $file"; exit 2; }
done

# the latency run at seeds 1 to 100, and the keys run and the runs of
# back-to-back writes at the ten reg_clk phases
for seed in $(seq 1 100); do echo "latency $seed"; done > "$out/runs.txt"
for kind in keys workload one_stream headers3; do
  for seed in $(seq 1 10); do echo "$kind $seed"; done >> "$out/runs.txt"
done
runs=$(wc -l < "$out/runs.txt")

# The first run builds the bench into the cache and every later run starts
# from that image, so the runs in parallel only read the cache.
simulate="timeout 120 poppy sim --threads 1 --build-threads $jobs --cache $out/cache --top ide_tx_tb \
  --timescale 1ns/1ps -nospecify -D FUNCTIONAL -f $out/files.f"
$simulate +test=latency +seed=1 > "$out/runs/latency_1.log" 2>&1
echo $? > "$out/runs/latency_1.rc"
if ! grep -q "^run latency:" "$out/runs/latency_1.log"; then
  tail -n 5 "$out/runs/latency_1.log"
  echo "LATENCY SWEEP FAIL: the bench did not build or run, see $out/runs/latency_1.log"
  exit 1
fi
sed 1d "$out/runs.txt" | xargs -P "$jobs" -L 1 sh -c \
  "$simulate +test=\$0 +seed=\$1 > $out/runs/\$0_\$1.log 2>&1; echo \$? > $out/runs/\$0_\$1.rc"

# one row a run, then a line a run kind
while read -r kind seed; do
  log=$out/runs/${kind}_$seed.log
  code=$(cat "$out/runs/${kind}_$seed.rc" 2>/dev/null || echo none)
  limit=$(awk -v kind="$kind" '$1 == kind { print $2 }' "$out/limits.txt")
  awk -v kind="$kind" -v seed="$seed" -v code="$code" -v limit="$limit" -v file="$log" '
    /^BENCH PASS/ { passed = 1 }
    /^ERROR/ { errors++ }
    /^latency [0-9]+: [0-9]+ windows/ {
      value = $2 + 0
      windows += $3
      counts = counts " " value ":" $3
      if (value > worst) worst = value
      if (value > limit) over += $3
    }
    END {
      why = ""
      if (code == "124") why = why ", timed out"
      else if (code != "0") why = why ", exit " code
      if (!passed) why = why ", no BENCH PASS"
      if (errors) why = why ", " errors (errors == 1 ? " ERROR line" : " ERROR lines")
      if (!windows) why = why ", no window measured"
      if (over) why = why ", " over (over == 1 ? " window" : " windows") " over " limit " cycles"
      if (why != "") why = substr(why, 3) " (" file ")"
      printf "%s\t%s\t%d\t%d%s\t%s\n", kind, seed, windows + 0, worst + 0, counts, why
    }' "$log"
done < "$out/runs.txt" > "$out/results.tsv"

awk -F '\t' -v total="$runs" '
  FNR == NR { split($0, pair, " "); limit[pair[1]] = pair[2]; next }
  {
    rows++
    if (!($1 in runs)) order[++kinds] = $1
    runs[$1]++
    windows[$1] += $3
    split($4, fields, " ")
    if (fields[1] > worst[$1]) worst[$1] = fields[1]
    for (i = 2; i in fields; i++) {
      split(fields[i], pair, ":")
      count[$1, pair[1] + 0] += pair[2]
      if (pair[1] + 0 > top) top = pair[1] + 0
    }
    if ($5 != "") { failed++; failures = failures sprintf("%s seed %s: %s\n", $1, $2, $5) }
  }
  END {
    for (k = 1; k <= kinds; k++) {
      name = order[k]
      spread = ""
      for (value = 0; value <= top; value++) {
        if ((name, value) in count) spread = spread sprintf(", %d: %d", value, count[name, value])
      }
      printf "sweep %s: %d runs, %d windows, maximum %d cycles (limit %d), windows at each latency %s\n",
        name, runs[name], windows[name], worst[name], limit[name], substr(spread, 3)
    }
    printf "%s", failures
    if (rows != total || failed) {
      printf "LATENCY SWEEP FAIL: %d of %d runs failed\n", failed + total - rows, total
      exit 1
    }
    printf "LATENCY SWEEP PASS: %d runs, every window within its limit\n", rows
  }' "$out/limits.txt" "$out/results.tsv"
