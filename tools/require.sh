#!/usr/bin/env bash
# Tool presence check
#
# Usage: tools/require.sh [signoff]. With signoff, also the Python packages
# that make signoff imports, so that a missing one stops the run at its
# start rather than after the layouts. SIGNOFF_PYTHON names the Python of
# the drop maps and the chip drop (make signoff gives it the build's own
# environment); python3 where it is unset.
set -u

missing=0
for tool in make python3 tclsh verilator signoff gatesyn laypnr eqcheck poppy openroad; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "require: missing tool $tool"
    missing=1
  fi
done

# Check Python packages: interpreter, then modules
require_modules() {
  local python=$1
  shift
  for module in "$@"; do
    if ! "$python" -c "import $module" >/dev/null 2>&1; then
      echo "require: $python cannot import $module"
      missing=1
    fi
  done
}

if [ "${1:-}" = "signoff" ]; then
  # drop maps and chip drop
  require_modules "${SIGNOFF_PYTHON:-python3}" numpy matplotlib tomllib
  # GDS merge
  require_modules "${PYTHON_EXE:-python3}" klayout.db
fi

# proof of the late-close false path, which CI runs too
for tool in sby yosys-abc yosys-smtbmc; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "require: missing tool $tool"
    missing=1
  fi
done
exit "$missing"
