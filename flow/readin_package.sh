#!/usr/bin/env bash
# Fails unless a hand-off folder matches its checksum list and holds no copy of a kit file.
set -uo pipefail

package=${1:?usage: readin_package.sh PACKAGE KIT FILE...}
kit=${2:?usage: readin_package.sh PACKAGE KIT FILE...}
shift 2
failures=0

check() {
  if [ "$1" -eq 0 ]; then
    echo "pass: $2"
  else
    echo "FAIL: $2"
    failures=$((failures + 1))
  fi
}

if [ ! -s "$package/SHA256SUMS" ] || [ ! -d "$kit" ]; then
  echo "FAIL: no checksum list in $package or no kit at $kit"
  exit 1
fi

(cd "$package" && sha256sum --check --quiet SHA256SUMS)
check $? "every file of $package/SHA256SUMS is intact"

listed=$(awk '{ sub(/^\*/, "", $2); print $2 }' "$package/SHA256SUMS" | sort)
missing=$(comm -23 <(printf '%s\n' "$@" | sort) <(echo "$listed"))
check "$([ -z "$missing" ]; echo $?)" "the list holds the $# expected files${missing:+; missing: $(echo $missing)}"

# the folder's work area holds the logs of building it and is not delivered
present=$(cd "$package" && find . -path ./work -prune -o \( -type f -o -type l \) -print | sed 's|^\./||' | sort)
unlisted=$(comm -13 <(echo "$listed") <(echo "$present") | grep -v '^SHA256SUMS$')
check "$([ -z "$unlisted" ]; echo $?)" "nothing beside the listed files${unlisted:+; unlisted: $(echo $unlisted)}"

kit_sums=$(find -L "$kit" -type f -exec sha256sum {} + | awk '{ print $1 }' | sort -u)
copies=$(awk '{ print $1, $2 }' "$package/SHA256SUMS" | sort | join - <(echo "$kit_sums") | awk '{ print $2 }')
check "$([ -z "$copies" ]; echo $?)" "no listed file is a copy of one of the kit's $(echo "$kit_sums" | wc -l) files${copies:+; copies: $(echo $copies)}"

if [ $failures -ne 0 ]; then
  echo "readin package: $failures failed"
  exit 1
fi
echo "readin package: all passed"
