#!/bin/bash
# Every command, kit and package that the build calls, checked before its
# first stage.  Settings come from the Makefile: PREFLIGHT_COMMANDS,
# PLOT_PYTHON, FLOW_HOME, SCAN_VENV and SCAN_VENV_PACKAGES.
set -u

missing=0
report() {
  echo "preflight: missing $1"
  echo "preflight:   $2"
  missing=$((missing + 1))
}

hint() {
  case "$1" in
    make|g++|patch|rsync) echo "install it with apt-get install $1" ;;
    python3) echo "Python 3.11 or newer must be python3 on PATH" ;;
    signoff) echo "the sign-off command, installed with the machine's EDA tools" ;;
    openroad|yosys|verilator|klayout) echo "$1 is one of the open EDA tools that the machine provides on PATH" ;;
    *) echo "see tools/README.rst for the tool and its version" ;;
  esac
}

# commands
for command in ${PREFLIGHT_COMMANDS:?}; do
  if ! command -v "$command" >/dev/null 2>&1; then
    report "command $command" "$(hint "$command")"
  fi
done

# the project's Python
if command -v python3 >/dev/null 2>&1; then
  if ! python3 -c 'import sys; sys.exit(sys.version_info < (3, 11))' 2>/dev/null; then
    report "Python 3.11 or newer as python3 (found $(python3 --version 2>&1))" "$(hint python3)"
  elif ! python3 -c 'import venv, ensurepip' 2>/dev/null; then
    report "the venv and ensurepip modules of python3" "install a Python 3.11 build with ensurepip"
  fi
fi

# the plotting Python of the IR pictures
if ! command -v "${PLOT_PYTHON:?}" >/dev/null 2>&1; then
  report "$PLOT_PYTHON for the IR pictures" "install it with apt-get install python3 python3-matplotlib"
else
  for module in numpy matplotlib; do
    if ! "$PLOT_PYTHON" -c "import $module" 2>/dev/null; then
      report "the Python module $module of $PLOT_PYTHON" "install it with apt-get install python3-$module"
    fi
  done
fi

# the layout flow and its kit
for path in "${FLOW_HOME:-}/Makefile" "${FLOW_HOME:-}/platforms/asap7/lib/NLDM" \
    "${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"; do
  if [ -z "${FLOW_HOME:-}" ] || [ ! -e "$path" ]; then
    report "$path" "OpenROAD-flow-scripts with its ASAP7 platform, at FLOW_HOME (default /opt/orfs/flow)"
  fi
done

# the SAT solver of the test generation, in a virtual environment of the build
if [ "$missing" -eq 0 ]; then
  stamp="${SCAN_VENV:?}/installed.txt"
  if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "${SCAN_VENV_PACKAGES:?}" ]; then
    rm -rf "$SCAN_VENV"
    if python3 -m venv "$SCAN_VENV" >/dev/null 2>&1 \
        && "$SCAN_VENV/bin/pip" install --quiet --retries 1 --timeout 20 $SCAN_VENV_PACKAGES >/dev/null 2>&1 \
        && "$SCAN_VENV/bin/python" -c 'import pysat.solvers'; then
      echo "$SCAN_VENV_PACKAGES" > "$stamp"
    else
      report "the Python packages $SCAN_VENV_PACKAGES in $SCAN_VENV" \
        "they come from PyPI: python3 -m venv $SCAN_VENV && $SCAN_VENV/bin/pip install $SCAN_VENV_PACKAGES"
    fi
  fi
fi

if [ "$missing" -gt 0 ]; then
  echo "preflight: FAIL, $missing missing"
  exit 1
fi
echo "preflight: PASS, every command, kit and package is present"
