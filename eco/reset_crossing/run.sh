#!/usr/bin/env bash
# Reset-domain ECO stages

set -eu -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
eco_build=$build/reset_crossing
threads=${THREADS:-8}
python=${PYTHON_EXE:-python3}

case ${1:-} in
  eco)
    # Edit release 1.0's final database, route, extract and repair the paths that the change made worse
    ROOT=$PWD BUILD=$build ECO_BUILD=$eco_build openroad -exit -no_init -threads "$threads" eco/reset_crossing/eco.tcl
    ;;
  final)
    # Run the flow's final stage on the ECO's database, then write its GDS without timestamps. The
    # own checks read the kit's Liberty through the ECO's build folder.
    ln -sfn "$(realpath "$build/kit")" "$eco_build/kit"
    ROOT=$PWD BUILD=$eco_build openroad -exit -no_init -threads "$threads" flow/finish.tcl
    "$python" scripts/gds_untimed.py "$eco_build/final/tpe.gds" "$eco_build/final/views/tpe.gds"
    ;;
  *)
    echo "usage: run.sh eco|final"
    exit 2
    ;;
esac
