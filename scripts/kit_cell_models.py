#!/usr/bin/env python3
"""Gate-level simulation models of the kit's cells in every Vt, written outside the repository."""

import argparse
import pathlib
import re
import sys

VTS = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-dir", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--macro", required=True, help="our model of the payload macro")
    parser.add_argument("--clock-to-output-ns", type=float, default=0.001)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit_dir = pathlib.Path(args.kit_dir)
    sources = sorted(kit_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", path.name).group(1) for path in sources}
    if groups != {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"}:
        sys.exit(f"kit_cell_models: expected the five RVT model files in {kit_dir}, found {sorted(groups)}")

    primitives = {}
    cells = []
    for path in sources:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = PRIMITIVE.sub("", text)

        # Registers get a clock-to-output delay. Without it, a flop whose clock passes more
        # buffers or a clock gate than its neighbour's samples the neighbour's new value
        # in the same time step, and a scan chain or pipeline skips a stage. The delay is
        # 1 ps, since the testbench looks at disp_ready 10 ps after rst_n falls, and the
        # copies take a 1 ps precision for it.
        if "_SEQ_" in path.name:
            text, count = REGISTER_OUTPUT.subn(rf"\1buf #({args.clock_to_output_ns}) (\2, \3);", text)
            if count == 0:
                sys.exit(f"kit_cell_models: no register output found in {path}")
        cells.append(text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for vt in VTS:
            for text in cells:
                out.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ") + "\n")
            for name in PHYSICAL_CELLS:
                out.write(f"module {name}_ASAP7_75t_{vt};\nendmodule\n")

        # The payload macro answers a clock-to-output later too, for the same reason.
        macro = pathlib.Path(args.macro).read_text()
        if "module fakeregfile_32x46 (" not in macro:
            sys.exit(f"kit_cell_models: {args.macro} does not define fakeregfile_32x46")
        out.write(macro.replace("module fakeregfile_32x46 (", "module fakeregfile_32x46_array ("))
        out.write(f"""
module fakeregfile_32x46 (
  output wire [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);
  wire [45:0] array_data;
  fakeregfile_32x46_array u_array (
    .rdata_out (array_data),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .wdata_in  (wdata_in),
    .waddr_in  (waddr_in),
    .wen_in    (wen_in),
    .wmask_in  (wmask_in),
    .rclk      (rclk),
    .wclk      (wclk)
  );
  assign #({args.clock_to_output_ns}) rdata_out = array_data;
endmodule
""")


if __name__ == "__main__":
    main()
