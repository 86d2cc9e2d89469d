"""Prints the [power] sources of sign-off for the top's bump array."""
import argparse

# the top's M9 straps, one net every 10.8 um from the core edge at 1.08 um
STRAP_PITCH = 10.8
VSS_STRAP = 3.08
VDD_STRAP = 8.48
PAD = 16.0


def bumps(width, height, pitch, columns, rows):
    middle = (VSS_STRAP + VDD_STRAP) / 2
    span = pitch * (columns - 1)
    first = middle + STRAP_PITCH * round(((width - span) / 2 - middle) / STRAP_PITCH)
    bottom = (height - pitch * (rows - 1)) / 2
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield net, first + pitch * column, bottom + pitch * row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=632.736)
    parser.add_argument("--height", type=float, default=316.368)
    parser.add_argument("--pitch", type=float, default=54.0)
    parser.add_argument("--columns", type=int, default=12)
    parser.add_argument("--rows", type=int, default=6)
    parser.add_argument("--points", type=int, default=4)
    args = parser.parse_args()

    if abs(args.pitch / STRAP_PITCH - round(args.pitch / STRAP_PITCH)) > 1e-9:
        raise SystemExit("the pitch must be a whole number of strap pitches")
    # M9 is thin, so a bump is fed at points along the strap of its own net
    # under its 16 um pad rather than at one point.
    sources = {"VDD": [], "VSS": []}
    step = PAD / args.points
    for net, x, y in bumps(args.width, args.height, args.pitch, args.columns, args.rows):
        if x - PAD / 2 < 0 or x + PAD / 2 > args.width or y - PAD / 2 < 0 or y + PAD / 2 > args.height:
            raise SystemExit(f"a bump at ({x:.2f}, {y:.2f}) leaves the die")
        strap = x + (VDD_STRAP - VSS_STRAP) / 2 * (1 if net == "VDD" else -1)
        for point in range(args.points):
            sources[net].append((strap, y - PAD / 2 + step * (point + 0.5)))
    for net, points in sources.items():
        text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()
