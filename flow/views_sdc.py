"""Write the SDC that a hardened block's timing views are written from.

The views are written from the block's final SDC without its
set_driving_cell commands: write_timing_model would count the clock port's
driving cell into every arc, and the top places its own drivers. Every
other command is kept as it stands. A set_driving_cell that spans lines is
not expected in an SDC written by OpenSTA, and stops the script.

usage: python3 flow/views_sdc.py FINAL.sdc OUT.sdc
"""
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    kept = []
    dropped = 0
    with open(source) as handle:
        for line in handle:
            if line.startswith("set_driving_cell"):
                if line.rstrip().endswith("\\"):
                    sys.exit(f"views_sdc: continued set_driving_cell in {source}")
                dropped += 1
                continue
            kept.append(line)
    if dropped == 0:
        sys.exit(f"views_sdc: no set_driving_cell found in {source}")
    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"views_sdc: {dropped} set_driving_cell commands left out of {target}")


if __name__ == "__main__":
    main()
