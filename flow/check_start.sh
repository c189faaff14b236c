#!/usr/bin/env bash
# Fails unless every file that a sum list names has its recorded sum.
set -uo pipefail

sums=${1:?usage: check_start.sh SUMS NAME=FILE...}
shift

declare -A given
for pair in "$@"; do
  given[${pair%%=*}]=${pair#*=}
done

failed=0
checked=0
while read -r recorded name; do
  case $recorded in ''|'#'*) continue ;; esac
  checked=$((checked + 1))
  file=${given[$name]:-}
  if [ -z "$file" ]; then
    echo "FAIL  $name: no file given for it"
    failed=1
  elif [ ! -f "$file" ]; then
    echo "FAIL  $name: $file is missing"
    failed=1
  else
    actual=$(sha256sum "$file" | cut -d ' ' -f 1)
    if [ "$actual" = "$recorded" ]; then
      echo "pass  $name  $actual"
    else
      echo "FAIL  $name: $file has sha256 $actual, recorded $recorded"
      failed=1
    fi
  fi
done < "$sums"

if [ $checked -eq 0 ]; then
  echo "FAIL  $sums records no sum"
  failed=1
fi
exit $failed
