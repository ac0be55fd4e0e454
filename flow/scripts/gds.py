#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds.py : stream the final DEF and merge the cells' GDS
# -----------------------------------------------------------------------------
# Run as: $PYTHON_EXE flow/scripts/gds.py DEF GDS
import os
import sys

import klayout.db as pya

flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
sys.path.insert(0, os.path.join(flow_home, "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

in_def, out_gds = sys.argv[1], sys.argv[2]
folder = os.path.dirname(os.path.abspath(in_def))

# =============================================================================
# Technology
# =============================================================================
# KLayout resolves the technology's LEF paths from the DEF's folder, so the
# file is written there. Streamed from elsewhere, the GDS would lose its vias.
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef")]
tech_file = os.path.join(folder, "klayout.lyt")
generate_klayout_tech(
    template_lyt=os.path.join(platform, "KLayout", "asap7.lyt"),
    output_lyt=tech_file,
    lef_files=lefs,
    reference_dir=folder,
    map_files=[],
    use_relative_paths=True)

# =============================================================================
# Stream and merge
# =============================================================================
# The platform ships no layout of the fakeram macros, so they stay empty
# abstracts, as in the stock flow.
cells = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds")]
for path in [in_def, tech_file] + lefs + cells:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} not found")

errors = merge_gds(
    pya_mod=pya,
    tech_file=tech_file,
    layer_map="",
    in_def=in_def,
    design_name="brotli_verifier",
    in_files=" ".join(cells),
    seal_file="",
    out_file=out_gds,
    allow_empty="fakeram.*")
if errors:
    sys.exit(f"gds: {errors} errors while merging")
print(f"gds: wrote {out_gds}")
