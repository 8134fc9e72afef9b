#!/bin/bash
# One timing session of the flow against sign-off slack study, in the router's shell.
# correlation.sh NAME DATABASE MODE CORNERS PARASITICS SDC_ORDER FLOW_EXCEPTIONS LIBRARIES [SCRIPT]
#   CORNERS      "slow fast", slow or fast
#   PARASITICS   extract, placement, or a folder with SS.spef and FF.spef
#   SDC_ORDER    before or after the parasitics
#   LIBRARIES    kit, or signoff for the sign-off run's Liberty copies
# CORRELATION_SIGNOFF names the sign-off run's folder and CORRELATION_OUT the sessions' folder.
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
: "${PLATFORM_DIR:=$FLOW_HOME/platforms/asap7}"
: "${CORE_PERIOD_PS:=1111}"
export PLATFORM_DIR CORE_PERIOD_PS
library_dir=$PLATFORM_DIR/lib/NLDM
copy_dir=$CORRELATION_SIGNOFF/liberty$library_dir
macros="fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_256x32"

# cell_libs CORNER SEQUENTIAL_FOLDER
cell_libs() {
  for vt in LVT RVT SLVT; do
    echo $library_dir/asap7sc7p5t_AO_${vt}_$1_nldm_211120.lib.gz $library_dir/asap7sc7p5t_INVBUF_${vt}_$1_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_OA_${vt}_$1_nldm_211120.lib.gz $2/asap7sc7p5t_SEQ_${vt}_$1_nldm_220123.lib \
      $library_dir/asap7sc7p5t_SIMPLE_${vt}_$1_nldm_211120.lib.gz
  done | tr '\n' ' '
}

name=$1 database=$2 mode=$3 corners=$4 parasitics=$5 order=$6 exceptions=$7 libraries=$8
script=${9:-$repo/scripts/timing_correlation.tcl}
if [ "$libraries" = kit ]; then
  export CELL_LIBS="$(cell_libs SS $library_dir)" CELL_LIBS_FAST="$(cell_libs FF $library_dir)"
  export MACRO_LIBS="$(for macro in $macros; do echo -n "$library_dir/$macro.lib "; done)"
else
  export CELL_LIBS="$(cell_libs SS $copy_dir)" CELL_LIBS_FAST="$(cell_libs FF $copy_dir)"
  export MACRO_LIBS="$(for macro in $macros; do echo -n "$repo/build/macro_views/$macro.lib "; done)"
fi

out=$CORRELATION_OUT/$name
mkdir -p $out
export CORRELATION_REPO=$repo CORRELATION_DB=$database CORRELATION_MODE=$mode CORRELATION_CORNERS="$corners" \
  CORRELATION_PARASITICS=$parasitics CORRELATION_SDC_ORDER=$order CORRELATION_FLOW_EXCEPTIONS=$exceptions \
  CORRELATION_DIR=$out
export INPUT_HOLD_REPO=$repo INPUT_HOLD_DIR=$out INPUT_HOLD_DB=$database INPUT_HOLD_SPEF_DIR=$parasitics \
  INPUT_HOLD_CORNER="$corners"
# The reference session times with OpenROAD as sign-off does (CORRELATION_TIMER=openroad).
if [ "${CORRELATION_TIMER:-flow}" = openroad ]; then
  openroad -no_init -no_splash -threads 4 -exit $script > $out/log 2>&1
else
  laypnr -exit -no_splash -threads 4 $script > $out/log 2>&1
fi
status=$?
echo "$name exit $status"
exit $status
