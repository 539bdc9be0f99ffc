#!/usr/bin/env python3
# Pair statistics of a workload

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import haro_model as model  # noqa: E402

FLAG_FIRST = 2
FLAG_END = 8
REASONS = ("plane behind the pixel (w <= 0)", "beyond three sigma", "alpha below 1/255")


class Failure(Exception):
    pass


def progress(text):
    print(f"workload-pairs: {text}", flush=True)


# Read the bins of a case file
def read_bins(path):
    if not path.is_file():
        raise Failure(f"missing case file {path}")
    bins = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if ended or len(line) != 65:
            raise Failure(f"{path} line {number}: unparsed line")
        try:
            flags = int(line[0], 16)
            word = int(line[1:], 16)
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed line")
        if flags & FLAG_END:
            ended = True
        elif flags & FLAG_FIRST:
            bins.append((word & 0xFF, (word >> 8) & 0xFF, []))
        elif not bins:
            raise Failure(f"{path} line {number}: a record before the first bin header")
        else:
            bins[-1][2].append(word)
    if not ended or not bins:
        raise Failure(f"{path} has no end beat or no bin")
    return bins


# Read the expected result beats
def read_results(path):
    if not path.is_file():
        raise Failure(f"missing result file {path}")
    beats = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        try:
            beats.append(int(line, 16))
        except ValueError:
            raise Failure(f"{path} line {number}: unparsed line")
    return beats


# Name why a pair contributes nothing, as the model decides it
def reason(fields, x, y):
    w2 = model.plane_at(fields["w"], x, y)
    if w2 <= 0:
        return REASONS[0]
    r1, shift = model.reciprocal(w2)
    u = model.saturate((model.plane_at(fields["u"], x, y) * r1) >> (6 + shift), 16)
    v = model.saturate((model.plane_at(fields["v"], x, y) * r1) >> (6 + shift), 16)
    if u * u + v * v > model.THREE_SIGMA_R2:
        return REASONS[1]
    if model.evaluate_pair(fields, x, y) is None:
        return REASONS[2]
    return None


def share(part, whole):
    return f"{100 * part / whole:.1f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=Path, help="input beats of the case (NAME.in.hex)")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        bins = read_bins(args.case)
        results = read_results(args.case.with_name(args.case.name.replace(".in.hex", ".out.hex")))
        progress(f"{len(bins)} bins, {sum(len(records) for _, _, records in bins)} records from {args.case}")

        # Check that the model still gives the case's results
        beats, _ = model.render_stream(bins)
        if beats != results:
            raise Failure(f"the model's results differ from the case's expected results")
        progress(f"the model gives the case's {len(beats)} expected results")

        # Count every pixel's pairs, and the start pair of each pixel's group
        # The tile's workload run gives every quad of every bin one group of the whole list,
        # so each pixel of each bin meets each record once.
        pairs = 0
        dead = {name: 0 for name in REASONS}
        pixel_groups = 0
        dead_starts = 0
        quad_groups = 0
        quads_any_dead = 0
        quads_all_dead = 0
        for _, _, records in bins:
            kept = [model.unpack_record(record) for record in records[:model.MAX_RECORDS]]
            if not kept:
                continue
            starts = {}
            for index in range(model.PIXELS):
                x, y = index % 16, index // 16
                for position, fields in enumerate(kept):
                    why = reason(fields, x, y)
                    pairs += 1
                    if why:
                        dead[why] += 1
                    if position == 0:
                        starts[(x, y)] = why is not None
                pixel_groups += 1
                dead_starts += starts[(x, y)]
            for quad in range(model.PIXELS // 4):
                quad_starts = [starts[(2 * (quad % 8) + slot % 2, 2 * (quad // 8) + slot // 2)] for slot in range(4)]
                quad_groups += 1
                quads_any_dead += any(quad_starts)
                quads_all_dead += all(quad_starts)
    except Failure as failure:
        print(f"workload-pairs: FAIL {failure}", file=sys.stderr)
        return 1

    # Write the table
    nothing = sum(dead.values())
    rows = [("pixel-splat pairs", f"{pairs:,}", "100.0%")]
    rows.append(("contributing nothing", f"{nothing:,}", share(nothing, pairs)))
    rows += [(f"of them, {name}", f"{dead[name]:,}", share(dead[name], pairs)) for name in REASONS]
    rows.append(("pixel groups (one pixel through one bin's list)", f"{pixel_groups:,}", "100.0%"))
    rows.append(("of them, starting on a pair that contributes nothing", f"{dead_starts:,}",
                 share(dead_starts, pixel_groups)))
    rows.append(("quad groups (the tile's groups of four pixels)", f"{quad_groups:,}", "100.0%"))
    rows.append(("of them, with at least one such start pair", f"{quads_any_dead:,}", share(quads_any_dead, quad_groups)))
    rows.append(("of them, with four such start pairs", f"{quads_all_dead:,}", share(quads_all_dead, quad_groups)))
    widths = [max(len(row[i]) for row in rows + [("figure", "count", "share")]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(("figure", "count", "share"), widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    text = (f"Pairs of {args.case}, by the reference model: every pixel of each bin against each record "
            "of the bin's list, as the tile's workload run issues them.\n\n" + "\n".join(lines) + "\n")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text)
    progress(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
