#!/usr/bin/env python3
import argparse
import os
import sys

import netlist

# The kit's simulation models cover its RVT cells only. LVT and SLVT cells have the same function and pins, so
# each is simulated as a wrapper around its RVT twin.
SKIPPED_MODELS = ("dff.v",)


def main():
    parser = argparse.ArgumentParser(description="file list of the kit's cell models for simulation")
    parser.add_argument("output_folder")
    arguments = parser.parse_args()

    try:
        pins = netlist.cell_pins()
    except netlist.NetlistError as error:
        print(f"cell_models: FAIL {error}")
        return 1
    os.makedirs(arguments.output_folder, exist_ok=True)
    wrapper_path = os.path.join(arguments.output_folder, "threshold_variants.v")
    with open(wrapper_path, "w") as wrapper:
        for master in sorted(pins):
            if not master.endswith("_ASAP7_75t_R"):
                continue
            ports = list(pins[master])
            for flavour in ("L", "SL"):
                name = master[:-1] + flavour
                wrapper.write(f"module {name} ({', '.join(ports)});\n")
                for port in ports:
                    wrapper.write(f"  {pins[master][port]} {port};\n")
                connections = ", ".join(f".{port}({port})" for port in ports)
                wrapper.write(f"  {master} twin ({connections});\n")
                wrapper.write("endmodule\n")
    list_path = os.path.join(arguments.output_folder, "cells.f")
    with open(list_path, "w") as file_list:
        for file_name in sorted(os.listdir(netlist.CELL_MODEL_FOLDER)):
            if file_name.endswith(".v") and file_name not in SKIPPED_MODELS:
                file_list.write(os.path.join(netlist.CELL_MODEL_FOLDER, file_name) + "\n")
        file_list.write(os.path.abspath(wrapper_path) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
