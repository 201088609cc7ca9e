#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# each fault: the source it is planted in, the text it replaces and the faulty text
FAULTS = {
    "retire_bytes_bit_24": (
        "rtl/top/wave_retire.sv",
        "chosen_bytes = chosen_bytes | wave_bytes[w];",
        "chosen_bytes = (chosen_bytes | wave_bytes[w]) & ~32'h0100_0000;",
    ),
    "line_count_bit_7": (
        "rtl/top/wave_retire.sv",
        "count[w] <= count[w] + COUNT_BITS'(counted_waves[0][w]) + COUNT_BITS'(counted_waves[1][w]) - COUNT_BITS'(release_waves[w]);",
        "count[w] <= (count[w] + COUNT_BITS'(counted_waves[0][w]) + COUNT_BITS'(counted_waves[1][w]) - COUNT_BITS'(release_waves[w])) & 8'h7f;",
    ),
    "byte_count_bit_24": (
        "rtl/top/append_pointer.sv",
        "assign next_bytes = {bytes_low[6] ? bytes_high_plus : bytes_high, bytes_low[5:0]};",
        "assign next_bytes = {bytes_low[6] ? bytes_high_plus : bytes_high, bytes_low[5:0]} & ~32'h0100_0000;",
    ),
    "byte_count_carry_31": (
        "rtl/top/append_pointer.sv",
        "assign bytes_high_plus = bytes_high + 26'd1;",
        "assign bytes_high_plus = {1'b0, bytes_high[24:0] + 25'd1};",
    ),
    "tag_carry_31": (
        "rtl/top/bank_broadcast.sv",
        "assign wrapped_tag = first_tag + 32'd1;",
        "assign wrapped_tag = {1'b0, first_tag[30:0] + 31'd1};",
    ),
    "dropped_wraps": (
        "rtl/top/layout_lookup.sv",
        "end else if (lookup_drop && dropped_count != '1) begin",
        "end else if (lookup_drop) begin",
    ),
    "dropped_read_bit_31": (
        "rtl/top/lite_slave.sv",
        "read_value = dropped_count;",
        "read_value = {1'b0, dropped_count[30:0]};",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with a planted fault, for the unit checks to catch.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("copy")
    options = parser.parse_args()

    source, original, faulty = FAULTS[options.fault]
    text = Path(source).read_text()
    found = text.count(original)
    if found != 1:
        sys.exit(f"{source}: '{original}' found {found} times, expected once")

    line = text[:text.index(original)].count("\n") + 1
    print(f"fault: {source}:{line}: '{original}' became '{faulty}'")
    Path(options.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(options.copy).write_text(text.replace(original, faulty))


if __name__ == "__main__":
    main()
