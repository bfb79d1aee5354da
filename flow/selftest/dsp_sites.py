# Fixed multiplier sites for the DSP clock test

# nextpnr runs this file with --pre-place. DSP_SITES lists "cell=site" pairs.

import os

for item in os.environ.get("DSP_SITES", "").split():
    cell, _, site = item.partition("=")
    ctx.cells[cell].setAttr("BEL", site)  # noqa: F821
    print(f"dsp_sites: {cell} at {site}")
