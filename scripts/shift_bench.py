#!/usr/bin/env python3
import argparse
import csv
import os
import sys

COLUMNS = ["chain", "group", "scan_in", "scan_out", "path", "flops", "inversion_parity"]


def main():
    parser = argparse.ArgumentParser(description="chain table of the shift testbench, from the chain description")
    parser.add_argument("chain_table", help="CSV written by the chain check")
    parser.add_argument("header", help="SystemVerilog include to write")
    arguments = parser.parse_args()

    try:
        with open(arguments.chain_table, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                print(f"shift_bench: FAIL {arguments.chain_table} has columns {reader.fieldnames}, expected {COLUMNS}")
                return 1
            rows = list(reader)
    except OSError as error:
        print(f"shift_bench: FAIL cannot read {arguments.chain_table}: {error.strerror}")
        return 1

    lengths = []
    parities = []
    groups = []
    for number, row in enumerate(rows):
        try:
            chain = int(row["chain"])
            group = int(row["group"])
            length = int(row["flops"])
            parity = int(row["inversion_parity"])
        except ValueError:
            print(f"shift_bench: FAIL unreadable row {number + 2} of {arguments.chain_table}: {row}")
            return 1
        if chain != number or not 0 <= group <= 4 or length < 1 or parity not in (0, 1):
            print(f"shift_bench: FAIL row {number + 2} of {arguments.chain_table} is out of range: {row}")
            return 1
        lengths.append(length)
        parities.append(parity)
        groups.append(group)
    if not rows:
        print(f"shift_bench: FAIL {arguments.chain_table} lists no chain")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.header)), exist_ok=True)
    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {len(rows)};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit CHAIN_PARITY [CHAINS] = '{{{', '.join(map(str, parities))}}};\n")
        header.write(f"localparam int CHAIN_GROUP [CHAINS] = '{{{', '.join(map(str, groups))}}};\n")
    print(f"shift_bench: {len(rows)} chains, {min(lengths)} to {max(lengths)} flops, written to {arguments.header}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
