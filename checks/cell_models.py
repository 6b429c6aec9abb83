#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Run-time copy of the kit's cell models for simulation
# ============================================================================
"""Usage: cell_models.py KIT_VERILOG_DIR OUT.v

The kit ships models of the RVT cells only. LVT and SLVT cells behave alike,
so their modules are copies under the other names, and the tables that the
files share are written once. The copy stays in the build folder.
"""

import re
import sys
from pathlib import Path

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v")
FLAVOURS = ("R", "L", "SL")


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    kit_dir, out_path = argv

    primitives = {}
    modules = []
    for file_name in KIT_MODELS:
        path = Path(kit_dir) / file_name
        try:
            text = path.read_text()
        except OSError as error:
            print(f"FAIL cell model {path} cannot be read ({error})")
            return 1
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, flags=re.M | re.S)
    if len(modules) < 100 or not primitives:
        print(f"FAIL too few cell models in {kit_dir}: {len(modules)} modules")
        return 1

    with open(out_path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module, count=1) + "\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
