#!/usr/bin/env python3
"""End stubs of routed wires in a DEF."""

import re
import sys

# The router ends some wires with a collinear stub of a few nanometres and a zero extension,
# for example "( 200640 * ) ( 200637 * 0 )". The database draws the segment before the stub with
# its full end extension, but the GDS reader joins the stub into that segment and ends the metal
# at the stub, so the GDS lacks a few nanometres that the database holds. Each such stub is
# dropped, and the wire then ends at the point before it with its default extension, which is
# the database's own outline. Only stubs shorter than 9 nm, half the narrowest routing width, are
# taken, and only behind a point with the default extension, which covers them.
LIMIT = 9

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(\s+-?\d+)?\s*\)")


def parse_points(text):
    """Split a path's text into tokens: points as tuples, everything else as strings."""
    tokens = []
    position = 0
    for match in POINT.finditer(text):
        for word in text[position:match.start()].split():
            tokens.append(word)
        tokens.append((match.group(1), match.group(2), match.group(3)))
        position = match.end()
    for word in text[position:].split():
        tokens.append(word)
    return tokens


def resolve(tokens):
    """Give every point its full coordinates, since '*' repeats the one before."""
    x = y = None
    points = []
    for token in tokens:
        if isinstance(token, tuple):
            x = x if token[0] == "*" else int(token[0])
            y = y if token[1] == "*" else int(token[1])
            points.append((x, y))
        else:
            points.append(None)
    return points


def stub_end(tokens, points):
    """Index of a short end stub to drop, or None."""
    if len(tokens) < 2 or not isinstance(tokens[-1], tuple) or not isinstance(tokens[-2], tuple):
        return None
    if tokens[-1][2] is None or tokens[-2][2] is not None:
        return None
    (x0, y0), (x1, y1) = points[-2], points[-1]
    if x0 != x1 and y0 != y1:
        return None
    if abs(x1 - x0) + abs(y1 - y0) >= LIMIT:
        return None
    return len(tokens) - 1


def rewrite(tokens, drop):
    """Write the tokens back, with '*' in place of a coordinate equal to the point before."""
    words = []
    last = None
    points = resolve(tokens)
    for index, token in enumerate(tokens):
        if index == drop:
            continue
        if isinstance(token, tuple):
            x, y = points[index]
            if last is None:
                text = f"( {x} {y}"
            else:
                text = "( " + ("*" if x == last[0] else str(x)) + " " + ("*" if y == last[1] else str(y))
            if token[2] is not None:
                text += " " + token[2].strip()
            words.append(text + " )")
            last = (x, y)
        else:
            words.append(token)
    return " ".join(words)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_stubs.py IN_DEF OUT_DEF")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        lines = stream.read().split("\n")

    # Find the NETS section
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"def_stubs: {source} has no NETS section")

    # Join each net's statement and split it into paths
    dropped = 0
    nets = 0
    output = lines[:start + 1]
    statement = []
    for line in lines[start + 1:end]:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        nets += 1
        original = statement
        text = " ".join(part.strip() for part in statement)
        statement = []
        parts = re.split(r"(\+ ROUTED |\+ FIXED |\+ COVER |\+ NOSHIELD | NEW )", text)
        changed = False
        for index in range(2, len(parts), 2):
            body = parts[index]
            tail = ""
            cut = re.search(r"(\s\+ (?!ROUTED|FIXED|COVER|NOSHIELD)\S.*|\s*;\s*)$", body)
            if cut:
                tail = body[cut.start():]
                body = body[:cut.start()]
            words = body.split(None, 1)
            if len(words) < 2:
                continue
            layer, rest = words
            if re.search(r"\b(RECT|VIRTUAL|MASK|TAPER|TAPERRULE|STYLE)\b", rest):
                continue
            tokens = parse_points(rest)
            drop = stub_end(tokens, resolve(tokens))
            if drop is None:
                continue
            parts[index] = layer + " " + rewrite(tokens, drop) + tail
            dropped += 1
            changed = True
        if changed:
            output.append("".join(parts))
        else:
            output.extend(original)
    if statement:
        sys.exit("def_stubs: the NETS section ends inside a statement")
    output.extend(lines[end:])

    with open(target, "w") as stream:
        stream.write("\n".join(output))
    print(f"def_stubs: {nets} nets read, {dropped} end stubs dropped")


if __name__ == "__main__":
    main()
