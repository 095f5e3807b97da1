#!/usr/bin/env bash
# Installs the Debian packages that the build and tests use, where missing
set -euo pipefail

packages=()
command -v make >/dev/null || packages+=(make)
command -v python3 >/dev/null || packages+=(python3)
python3 -c 'import numpy' 2>/dev/null || packages+=(python3-numpy)
command -v sha256sum >/dev/null || packages+=(coreutils)

if [ ${#packages[@]} -gt 0 ]; then
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y "${packages[@]}"
fi

# The layout picture needs KLayout's Python module beside numpy.
picture_python=${PYTHON_EXE:-python3}
if ! "$picture_python" -c 'import klayout.db, numpy' 2>/dev/null; then
  "$picture_python" -m pip --version >/dev/null 2>&1 || {
    apt-get update
    DEBIAN_FRONTEND=noninteractive apt-get install -y python3-pip
  }
  "$picture_python" -m pip install --user klayout numpy
fi

# Tools that no registry serves must already be on the machine.
missing=0
for tool in signoff verilator openroad; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
make -s check-tools || missing=1
exit $missing
