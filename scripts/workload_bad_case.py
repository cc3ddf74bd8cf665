import shutil
import sys
from pathlib import Path


def main(source, target, beat):
    source, target, beat = Path(source), Path(target), int(beat)
    target.mkdir(parents=True, exist_ok=True)
    for name in ("config.hex", "points.hex", "meta.hex"):
        shutil.copyfile(source / name, target / name)

    # line 0 holds the count, so beat n is on line n + 1
    lines = (source / "pixels.hex").read_text().split()
    count = int(lines[0], 16)
    if not 0 <= beat < count or len(lines) != count + 1:
        sys.exit(f"beat {beat} is not among the {count} pixel beats of {source}")
    value = int(lines[beat + 1], 16) ^ 1
    lines[beat + 1] = f"{value:0{len(lines[beat + 1])}x}"
    (target / "pixels.hex").write_text("\n".join(lines) + "\n")
    print(f"pixel beat {beat} of {source} changed to {lines[beat + 1]} in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: workload_bad_case.py SOURCE_CASE TARGET_CASE BEAT")
    main(*sys.argv[1:])
