#!/usr/bin/env bash
# Tool presence check
set -u

missing=0
for tool in make python3 tclsh verilator signoff gatesyn laypnr eqcheck poppy openroad; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "require: missing tool $tool"
    missing=1
  fi
done
exit "$missing"
