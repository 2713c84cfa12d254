#!/usr/bin/env bash
# Gate-level bench of the top
set -uo pipefail

work="$1"
cells="$2"
shift 2

jobs="${GATESIM_JOBS:-4}"
limit_s="${GATESIM_TIMEOUT:-900}"
only="${GATESIM_TESTS:-}"
top_design="${GATESIM_TOP_DESIGN:-designs/cymbal_ctp.json}"
port_design="${GATESIM_PORT_DESIGN:-designs/ctp_port.json}"
port_netlist="${GATESIM_PORT_NETLIST:-}"
port_instance="${GATESIM_PORT_INSTANCE:-}"

say() { echo "gatesim-top: $*"; }

# Check the inputs before any run
missing=0
for item in "$@"; do
  netlist="${item#*=}"
  [ -s "$netlist" ] || { say "FAIL no netlist at $netlist"; missing=1; }
done
for model in $cells; do
  [ -s "$model" ] || { say "FAIL no cell models at $model"; missing=1; }
done
if [ -n "$port_netlist" ] && [ ! -s "$port_netlist" ]; then
  say "FAIL no partition netlist at $port_netlist"
  missing=1
fi
command -v poppy > /dev/null || { say "FAIL poppy is not on PATH"; missing=1; }
[ "$missing" -eq 0 ] || exit 1
mkdir -p "$work"

# Read the runs, the partition's RTL and the bench from the design descriptions
read_design() {
  python3 - "$top_design" "$port_design" "$1" "$port_netlist" "$port_instance" <<'EOF'
import json, sys
top = json.load(open(sys.argv[1]))
port = json.load(open(sys.argv[2]))
what = sys.argv[3]
netlist = sys.argv[4] if not sys.argv[5] else ""
if what == "runs":
    for plusargs in top["bench"]["plusargs"]:
        print(plusargs)
elif what == "period":
    print(top["clocks"][0]["period_ns"])
elif what == "files":
    if netlist:
        # The partition's netlist stands in for its RTL, of which only the package stays
        print(port["files"][0])
        print(netlist)
    else:
        for name in port["files"]:
            print(name)
    for name in port["macros"]:
        print("macros/%s.sv" % name)
    for name in top["bench"]["files"]:
        print(name)
elif what == "inc":
    for name in top["bench"]["inc"]:
        print(name)
EOF
}

mapfile -t runs < <(read_design runs)
period=$(read_design period)
mapfile -t sources < <(read_design files)
mapfile -t includes < <(read_design inc)
if [ "${#runs[@]}" -eq 0 ] || [ -z "$period" ] || [ "${#sources[@]}" -eq 0 ]; then
  say "FAIL could not read the runs or sources from $top_design and $port_design"
  exit 1
fi
for source in "${sources[@]}"; do
  [ -s "$source" ] || { say "FAIL no source at $source"; exit 1; }
done

# Give one partition instance the netlist under a module name of its own, so that the
# other seven keep the RTL
if [ -n "$port_netlist" ] && [ -n "$port_instance" ]; then
  sed -E 's/^module ctp_port \(/module ctp_port_gates (/' "$port_netlist" > "$work/ctp_port_gates.v"
  grep -q '^module ctp_port_gates (' "$work/ctp_port_gates.v" || { say "FAIL no module ctp_port in $port_netlist"; exit 1; }
  sources+=("$work/ctp_port_gates.v")
  say "$port_instance runs the netlist $port_netlist, the other partitions their RTL"
fi
if [ -n "$only" ]; then
  mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -E -- "$only")
  [ "${#runs[@]}" -gt 0 ] || { say "FAIL no run matches '$only'"; exit 1; }
fi

# Write a file list for each netlist
labels=()
for item in "$@"; do
  label="${item%%=*}"
  netlist="${item#*=}"
  labels+=("$label")
  if [ -n "$port_netlist" ] && [ -n "$port_instance" ]; then
    sed -E "s/^( *)ctp_port ${port_instance} \(/\1ctp_port_gates ${port_instance} (/" "$netlist" > "$work/$label.top.v"
    [ "$(grep -c "^ *ctp_port_gates ${port_instance} (" "$work/$label.top.v")" -eq 1 ] || \
      { say "FAIL no instance ${port_instance} of ctp_port in $netlist"; exit 1; }
    netlist="$work/$label.top.v"
  fi
  {
    realpath "$netlist"
    for model in $cells; do realpath "$model"; done
    for source in "${sources[@]}"; do realpath "$source"; done
    for folder in "${includes[@]}"; do echo "-I$(realpath "$folder")"; done
  } > "$work/$label.f"
  rm -rf "${work:?}/$label"
  mkdir -p "$work/$label"
done

starts=(random:1 random:2 random:3 1)
say "${#labels[@]} netlists x ${#runs[@]} runs x ${#starts[@]} starts, $jobs at a time, logs in $work"

# Run one bench run and give its verdict from the log
run_one() {
  local label="$1" start="$2" plusargs="$3"
  local name log began status verdict last
  name="$(echo "$plusargs" | tr -d '+' | tr ' =' '__')_${start/:/}"
  log="$work/$label/$name.log"
  began=$(date +%s)
  timeout "$limit_s" poppy sim -nospecify --threads 1 --build-threads 1 \
    -f "$work/$label.f" --top ctp_tb --timescale 1ns/1ps \
    --two-state="$start" --two-state-module cymbal_ctp \
    $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    verdict="FAIL timed out after $limit_s s"
  elif grep -q -E '^BENCH (FAIL|ERROR)' "$log"; then
    verdict="FAIL $(grep -m1 -E '^BENCH (FAIL|ERROR)' "$log")"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL exit $status, last line: $last"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="FAIL no verdict, last line: $last"
  else
    verdict="PASS"
  fi
  printf 'gatesim-top: %-6s %-22s %-9s %s (%d s)\n' "$label" "$plusargs" "$start" "$verdict" $(($(date +%s) - began)) \
    | tee "$log.verdict"
}

# Keep a pool of runs going
began=$(date +%s)
for label in "${labels[@]}"; do
  for plusargs in "${runs[@]}"; do
    for start in "${starts[@]}"; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
      run_one "$label" "$start" "$plusargs" &
    done
  done
done
wait

# Count the verdicts, and every missing one as a failure
failed=0
for label in "${labels[@]}"; do
  expected=$((${#runs[@]} * ${#starts[@]}))
  passed=$(cat "$work/$label"/*.log.verdict 2>/dev/null | grep -c ' PASS (')
  if [ "$passed" -eq "$expected" ]; then
    say "PASS $label, $passed of $expected runs"
  else
    say "FAIL $label, $passed of $expected runs passed"
    failed=1
  fi
done
say "wall time $(($(date +%s) - began)) s"
exit "$failed"
