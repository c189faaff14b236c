#!/usr/bin/env bash
# Fails if the seven-metal view still names a layer above M7.
set -euo pipefail

view=${1:?usage: check_platform.sh VIEW_DIR}
misses=0

lef=$view/lef/asap7_tech_1x_201209.lef
if grep -n -E '(^|[^A-Za-z0-9_])(M8|M9|V7|V8)([^A-Za-z0-9_]|$)' "$lef"; then
  echo "platform: technology LEF still names M8, M9, V7 or V8" >&2
  misses=1
fi

if grep -n -E '(M8|M9|V7|V8) ' "$view/openRoad/make_tracks.tcl" "$view/setRC.tcl"; then
  echo "platform: tracks or wire values still name M8, M9, V7 or V8" >&2
  misses=1
fi

rules=$view/rcx_patterns.rules
if ! grep -q '^LayerCount 8$' "$rules" || grep -n -E '^Metal (9|1[0-9])|^Metal [0-9]+ .*( 9| 1[0-9])( |$)' "$rules"; then
  echo "platform: extraction rules still hold levels above the pad level 8" >&2
  misses=1
fi

routing=$(awk '/^LAYER /{name=$2} /TYPE ROUTING/ && name!=seen {print name; seen=name}' "$lef" | tr '\n' ' ')
if [ "$routing" != "M1 M2 M3 M4 M5 M6 M7 Pad " ]; then
  echo "platform: routing layers are '$routing'" >&2
  misses=1
fi

if [ $misses -ne 0 ]; then
  exit 1
fi
echo "platform: $view has M1 to M7 and the pad layer, nothing of M8, M9, V7 or V8"
