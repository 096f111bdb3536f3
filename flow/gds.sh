#!/bin/bash
# GDS stream of a routed level
set -euo pipefail
level=$1
dir=$2
cells=$3
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# Make the KLayout technology with the LEFs that the DEF uses
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
$platform/lef/fakeregfile_128x64.lef"
if [ "$level" = tbuf ]; then
  lefs="$lefs build/tbuf_bank/tbuf_bank.lef build/tbuf_resolve/tbuf_resolve.lef"
fi
$python $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $dir/klayout.lyt --lef-files $lefs --reference-dir $dir

# Merge the cells' layouts under the routed DEF
# The SRAM view is an empty abstract, so its cell is allowed to stay empty.
GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$level -rd in_def=$dir/final.def -rd in_files="$cells" -rd seal_file="" \
  -rd out_file=$dir/final.gds -rd tech_file=$dir/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
