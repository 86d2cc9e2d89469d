#!/usr/bin/env python3
"""Turn a pin plan and a port list into place_pin commands."""

import re
import sys


def expand(pattern, ports, taken):
    """Port names that a pattern with '*' matches, bits in ascending order."""
    regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
    found = [name for name in ports if regex.match(name) and name not in taken]

    def index(name):
        bit = re.search(r"\[(\d+)\]$", name)
        return (re.sub(r"\[\d+\]$", "", name), int(bit.group(1)) if bit else -1)

    return sorted(found, key=index)


def blocked(position, windows):
    for pitch, first, half in windows:
        offset = (position - first) % pitch
        if min(offset, pitch - offset) < half:
            return True
    return False


def edge_positions(count, center_index, center, pitch, windows):
    """Slots on both sides of the anchor, skipping the keep-out windows."""
    def walk(step, needed):
        found = []
        position = center
        while len(found) < needed:
            position += step
            if not blocked(position, windows):
                found.append(position)
        return found

    while blocked(center, windows):
        center += pitch
    before = walk(-pitch, center_index)
    after = walk(pitch, count - center_index - 1)
    return before[::-1] + [center] + after


def main():
    ports = []
    tracks = {}
    plan = []
    keepouts = {}
    for line in open(sys.argv[1]):
        kind, *words = line.split()
        if kind == "die":
            die_width, die_height = map(float, words)
        elif kind == "track":
            tracks[words[0]] = (float(words[1]), float(words[2]))
        elif kind == "port":
            ports.append(words[0])
        elif kind == "keepout":
            keepouts.setdefault(words[0], []).append(tuple(map(float, words[1:4])))
        elif kind == "edge":
            plan.append((words[0], words[1], float(words[2]), words[3], words[4:]))
    taken = set()
    commands = []

    for edge, layer, pitch, center_port, patterns in plan:
        names = []
        for pattern in patterns:
            matched = expand(pattern, ports, taken)
            if not matched:
                sys.exit(f"pins: {pattern} matches no port")
            names += matched
            taken.update(matched)

        origin, step = tracks[layer]
        vertical = edge in ("south", "north")
        length = die_width if vertical else die_height
        track_pitch = round(pitch / step)
        if abs(track_pitch * step - pitch) > 1e-6:
            sys.exit(f"pins: pitch {pitch} is not a multiple of the {layer} tracks")

        # The anchor is either a port, which sits on the track nearest the
        # middle of its edge, or a position along the edge for the middle of
        # the group.
        try:
            target = float(center_port)
            center_index = len(names) // 2
        except ValueError:
            target = length / 2
            center_index = names.index(center_port) if center_port in names else len(names) // 2
        middle = origin + round((target - origin) / step) * step
        positions = edge_positions(len(names), center_index, middle, track_pitch * step,
                                   keepouts.get(edge, []))
        if positions[0] < 0 or positions[-1] > length:
            sys.exit(f"pins: {len(names)} pins at {pitch} um do not fit on the {edge} edge")

        for name, position in zip(names, positions):
            if edge == "south":
                location = (position, 0)
            elif edge == "north":
                location = (position, die_height)
            elif edge == "west":
                location = (0, position)
            else:
                location = (die_width, position)
            commands.append(
                f"place_pin -pin_name {{{name}}} -layer {layer} "
                f"-location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary"
            )

    missing = sorted(set(ports) - taken)
    if missing:
        sys.exit(f"pins: no place for {len(missing)} ports, such as {missing[:4]}")
    open(sys.argv[2], "w").write("\n".join(commands) + "\n")


if __name__ == "__main__":
    main()
