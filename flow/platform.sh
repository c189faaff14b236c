#!/usr/bin/env bash
# Derives the seven-metal ASAP7 view from the installed kit.
# usage: flow/platform.sh [OUTPUT_DIR]    (default build/platform/asap7_7m)
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=${1:-$repo/build/platform/asap7_7m}
tech_lef=lef/asap7_tech_1x_201209.lef

if [ ! -f "$kit/$tech_lef" ]; then
  echo "platform: no ASAP7 kit at $kit" >&2
  exit 1
fi

# fresh copy
mkdir -p "$(dirname "$out")"
work=$(mktemp -d "$(dirname "$out")/.asap7_7m.XXXXXX")
trap 'rm -rf "$work"' EXIT
cp -r "$kit/." "$work/"
chmod -R u+w "$work"

# technology LEF: layers M8, M9, V7, V8 and every via or via rule that names one
awk '
  function names_removed(text) { return text ~ /(^|[^A-Za-z0-9_])(M8|M9|V7|V8)([^A-Za-z0-9_]|$)/ }
  /^(LAYER|VIA|VIARULE) / && block == "" {
    block = $0 "\n"
    kind = $1
    name = $2
    if ($1 == "LAYER") layer_name = name
    next
  }
  block != "" {
    block = block $0 "\n"
    if ($1 == "END" && $2 == name) {
      drop = (kind == "LAYER") ? (name ~ /^(M8|M9|V7|V8)$/) : names_removed(block)
      if (!drop) printf "%s", block
      block = ""
    }
    next
  }
  { print }
' "$kit/$tech_lef" >"$work/$tech_lef"

# routing tracks
grep -v -E '^make_tracks (M8|M9) ' "$kit/openRoad/make_tracks.tcl" >"$work/openRoad/make_tracks.tcl"

# wire and via resistance
grep -v -E -- '-(layer|via) (M8|M9|V7|V8) ' "$kit/setRC.tcl" >"$work/setRC.tcl"

# extraction rules: tables of routing levels 8 and 9 go, and the pad level 10 becomes level 8
awk '
  function level(n) { return (n == 10) ? 8 : n }
  function gone(n) { return n == 8 || n == 9 }
  /^LayerCount / { print "LayerCount 8"; next }
  /^Metal [0-9]+ / {
    keep = !gone($2)
    for (i = 3; i <= NF; i++)
      if ($i ~ /^[0-9]+$/ && gone($i)) keep = 0
    if (keep) {
      line = "Metal " level($2)
      for (i = 3; i <= NF; i++) line = line " " (($i ~ /^[0-9]+$/) ? level($i) : $i)
      print line
    }
    next
  }
  /^END DensityModel/ { keep = 1 }
  keep || !started { print }
  /^DensityModel/ { started = 1; keep = 1 }
' "$kit/rcx_patterns.rules" >"$work/rcx_patterns.rules"

# replace the old view in one step
rm -rf "$out"
mv "$work" "$out"
trap - EXIT

"$repo/flow/check_platform.sh" "$out"
