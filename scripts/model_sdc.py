import pathlib
import re
import sys

sdc_dir = pathlib.Path(sys.argv[1])
out_dir = pathlib.Path(sys.argv[2])
out_dir.mkdir(parents=True, exist_ok=True)

# EDITS OF THE SHARED FILE
# write_timing_model relates an arc only to a clock defined on a port, and eclk
# is generated at the selector output, so every engine port would lose its arcs.
# The copy defines eclk on its source port instead. The source clock still stops
# at the selector's loads, so eclk alone reaches the engine registers, through
# the selector as in the block's own constraints.
ECLK = re.compile(r"^create_generated_clock -name eclk -combinational \\\n.*\n", re.M)
ECLK_ON_PORT = "create_clock -name eclk -period $eclk_period -add [get_ports $eclk_source]\n"

# The model would count the driving cell of the clock ports into every arc.
DRIVER = re.compile(r"^set_driving_cell .*\n", re.M)

common = (sdc_dir / "hle_common.sdc").read_text()
common, clocks = ECLK.subn(ECLK_ON_PORT, common)
common, drivers = DRIVER.subn("", common)
if clocks != 1 or drivers != 1:
    sys.exit(f"model_sdc: expected one eclk definition and one set_driving_cell, found {clocks} and {drivers}")
(out_dir / "hle_common.sdc").write_text(common)

for mode in ("full", "econ"):
    text = (sdc_dir / f"hle_{mode}.sdc").read_text()
    text, sources = re.subn(r"^source \S*hle_common\.sdc$", f"source {out_dir}/hle_common.sdc", text, flags=re.M)
    if sources != 1:
        sys.exit(f"model_sdc: hle_{mode}.sdc sources the shared file {sources} times")
    (out_dir / f"hle_{mode}.sdc").write_text(text)
print(f"model_sdc: full and econ written to {out_dir}")
