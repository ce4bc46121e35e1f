#!/usr/bin/env python3
# ============================================================================
# def_stream.py : copy of a routed DEF for streaming, without the wire stubs
#                 that KLayout's DEF reader cuts short
# ============================================================================
#
# A routed wire can end with a stub shorter than half the wire's width and
# an extension of 0, as in "( 152760 * ) ( 152757 * 0 )". The database's
# shapes give the segment before the stub its full half-width extension, so
# the metal reaches up to 6 nm past the stub's end point. KLayout joins such
# a stub to the path before it ("Joining path ... because of short-edged
# begin or end segments") and ends the joined path at the stub's point with
# no extension, so the GDS lacks those nanometres, and sign-off lvs finds
# the database's wire missing from the GDS there. Such stubs were seen in
# run 018's first engine database, whose wires the routed repair had
# written back without their patches (9 stubs, 8 lvs markers on M2); the
# router's own databases have shown none (the final databases of runs 011
# and 015, and run 018's final engine).
# Each stub that ends a routed path is folded into the point before it,
# with the extension that gives the database's reach.
#
# usage: def_stream.py TECH_LEF IN_DEF OUT_DEF

import re
import sys


def layer_widths(lef_path):
    """Default width of each routing layer, in microns"""
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            match = re.match(r'^\s*LAYER\s+(\S+)', line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r'^\s*END\s+(\S+)', line)
            if match and match.group(1) == layer:
                layer = None
                continue
            match = re.match(r'^\s*WIDTH\s+([0-9.]+)\s*;', line)
            if match and layer is not None and layer not in widths:
                widths[layer] = float(match.group(1))
    return widths


def parse_point(tokens, index):
    """A point "( x y [ext] )" at tokens[index]; its values and next index"""
    end = tokens.index(')', index)
    return tokens[index + 1:end], end + 1


def path_items(tokens):
    """The points and words of one path, given its tokens after its layer"""
    # positions of the points and what lies between them
    items = []
    index = 0
    while index < len(tokens):
        if tokens[index] == '(':
            values, following = parse_point(tokens, index)
            items.append(('point', index, following, values))
            index = following
        else:
            items.append(('word', index, index + 1, [tokens[index]]))
            index += 1
    return items


def resolve(points):
    """Absolute coordinates of a path's points, given '*' for repeats"""
    result = []
    x = y = None
    for values in points:
        x = x if values[0] == '*' else int(values[0])
        y = y if values[1] == '*' else int(values[1])
        result.append((x, y))
    return result


def process_path(tokens, half, counts):
    """Return the path's tokens with a stub at its end folded into the
    point before it. half is the least half width of any routing layer,
    since vias along a path change its layer.

    The stub is the last point Q, with an explicit extension e_q, in line
    with the segment before it and less than half a width from the point
    P before it. The database's boxes give each segment its ends'
    extensions, so forward of P the metal reaches max(e_p, d + e_q), where
    e_p is P's extension and d the stub's length; a stub that turns back
    lies on the segment before it. P then ends the path with that reach."""
    items = path_items(tokens)
    points = [item for item in items if item[0] == 'point']
    if len(points) < 3 or items[-1][0] != 'point' or items[-2][0] != 'point':
        return tokens
    last, before = items[-1], items[-2]
    if len(last[3]) != 3:
        return tokens
    coordinates = resolve([item[3] for item in points])
    (xa, ya), (xp, yp), (xq, yq) = coordinates[-3], coordinates[-2], coordinates[-1]
    e_q = int(last[3][2])
    if abs(xq - xp) + abs(yq - yp) >= half:
        return tokens
    # travel along x or y from the point before P to P
    if ya == yp and xa != xp:
        axis, along, across = 0, xp - xa, yq - yp
        step = xq - xp
    elif xa == xp and ya != yp:
        axis, along, across = 1, yp - ya, xq - xp
        step = yq - yp
    else:
        counts['left'] += 1
        return tokens
    if across != 0 or step == 0:
        counts['left'] += 1
        return tokens
    d = abs(step)
    if d >= half:
        return tokens
    forward = (step > 0) == (along > 0)
    explicit = len(before[3]) == 3
    if forward:
        if explicit:
            reach = max(int(before[3][2]), d + e_q)
            values = [str(xp), str(yp), str(reach)]
        elif d + e_q <= half:
            values = None
        else:
            counts['left'] += 1
            return tokens
    else:
        if abs(along) < d + e_q:
            counts['left'] += 1
            return tokens
        values = None
    out = []
    for position, item in enumerate(items):
        kind, start, stop, item_values = item
        if position == len(items) - 1:
            continue
        if position == len(items) - 2 and values is not None:
            out.extend(['('] + values + [')'])
            continue
        out.extend(tokens[start:stop])
    counts['end'] += 1
    return out


def process_net(statement, half, counts):
    """One net statement's tokens, with each routed path processed"""
    tokens = statement
    out = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        starts_path = (token in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD') and index > 0 and tokens[index - 1] == '+') \
            or token == 'NEW'
        if not starts_path or index + 1 >= len(tokens):
            out.append(token)
            index += 1
            continue
        out.append(token)
        layer = tokens[index + 1]
        out.append(layer)
        # the path runs to the next NEW, '+' or ';'
        end = index + 2
        while end < len(tokens) and tokens[end] not in ('NEW', '+', ';'):
            end += 1
        body = tokens[index + 2:end]
        # TAPER, STYLE, MASK, VIRTUAL and RECT paths are left as they are
        if any(word in body for word in ('RECT', 'VIRTUAL', 'MASK', 'STYLE', 'TAPER', 'TAPERRULE')):
            out.extend(body)
        else:
            out.extend(process_path(body, half, counts))
        index = end
    return out


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: def_stream.py TECH_LEF IN_DEF OUT_DEF')
    lef_path, in_path, out_path = sys.argv[1:]
    widths = layer_widths(lef_path)
    if not widths:
        sys.exit(f'def_stream: no layer width in {lef_path}')
    with open(in_path) as handle:
        text = handle.read()
    units = re.search(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    if not units:
        sys.exit(f'def_stream: no UNITS DISTANCE MICRONS in {in_path}')
    dbu = int(units.group(1))
    metals = [width for layer, width in widths.items() if re.fullmatch(r'M\d+', layer)]
    if not metals:
        sys.exit(f'def_stream: no routing layer M1, M2, ... in {lef_path}')
    half = min(metals) * dbu / 2.0

    match = re.search(r'^NETS\s+\d+\s*;\s*$(.*?)^END NETS\s*$', text, re.M | re.S)
    if not match:
        sys.exit(f'def_stream: no NETS section in {in_path}')
    counts = {'end': 0, 'left': 0}
    statements = []
    for statement in re.split(r'(?<=;)\s*\n', match.group(1)):
        if not statement.strip():
            continue
        tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        # net names may hold brackets escaped with a backslash, which the
        # spacing above must not split: rebuild those from the raw text
        if '\\(' in statement or '\\)' in statement:
            statements.append(statement.strip())
            continue
        fixed = process_net(tokens, half, counts)
        if fixed == tokens:
            statements.append(statement.strip())
        else:
            statements.append(' '.join(fixed))
    body = '\n'.join('    ' + s if not s.startswith('-') else s for s in statements)
    text = text[:match.start(1)] + '\n' + body + '\n' + text[match.end(1):]
    with open(out_path, 'w') as handle:
        handle.write(text)
    print(f'def_stream: {counts["end"]} end stubs folded into the point before them in {out_path}; '
          f'{counts["left"]} short end segments left as they are')


if __name__ == '__main__':
    main()
