# KIT CELL MODELS
# The kit ships RVT models only, so the copies take the LVT names that the RTL
# uses. Verilator reads each as a library and builds only the cells in use.
kit_cells() {
  local folder=$1
  local cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  local copy
  mkdir -p $folder
  kit_libraries=""
  for group in SEQ SIMPLE INVBUF AO; do
    for file in $cells/asap7sc7p5t_${group}_RVT_*.v; do
      copy=$folder/$(basename $file | sed 's/RVT/LVT/')
      sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $file > $copy
      kit_libraries="$kit_libraries -v $copy"
    done
  done
  [ -s $folder/asap7sc7p5t_SEQ_LVT_TT_220101.v ]
}
