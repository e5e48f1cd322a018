"""Stream the final DEF to GDS with the platform's technology and layer map."""

import os
import sys

import klayout.db as pya

flow_home = os.environ["FLOW_HOME"]
sys.path.insert(0, os.path.join(flow_home, "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

platform = os.path.join(flow_home, "platforms", "asap7")
results = os.path.abspath(os.environ.get("RESULTS_DIR", "build/eddy_dfs"))
in_def = os.path.join(results, "6_final.def")
tech_file = os.path.join(results, "klayout.lyt")

# The technology's LEF paths are taken relative to the DEF's folder, so the
# run-time technology file is written next to the DEF.
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)]
generate_klayout_tech(
    template_lyt=os.path.join(platform, "KLayout", "asap7.lyt"),
    output_lyt=tech_file,
    lef_files=lefs,
    reference_dir=results,
    map_files=[],
    use_relative_paths=True,
)

# The SRAM has no layout in the kit, so its cell stays empty.
os.environ["GDS_ALLOW_EMPTY"] = "fakeram_256x128"
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
errors = merge_gds(
    pya_mod=pya,
    tech_file=tech_file,
    layer_map="",
    in_def=in_def,
    design_name="eddy_dfs",
    in_files=" ".join(cell_gds),
    seal_file="",
    out_file=os.path.join(results, "6_final.gds"),
    allow_empty=os.environ["GDS_ALLOW_EMPTY"],
)
if errors:
    sys.exit(f"GDS merge: {errors} errors")
