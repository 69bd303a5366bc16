#!/usr/bin/env python3
"""Put the timing groups of each pin of a Liberty timing model in one fixed order.

OpenSTA's write_timing_model lists a pin's timing() groups in an order that can change from one
session to the next for the same arcs and values, so two builds of the same layout gave models
that differ only in that order. This script sorts the timing() groups inside each group by
related pin, timing type, timing sense and then their whole text, and leaves every other line
where it stands, so equal models come out byte for byte equal.

It reads the model writer's layout only: one group opening per line ("name(args) {"), one
closing brace per line, simple attributes ("name : value", with or without ';'), complex
attributes ending in ');' and continued values lines. Any other line,
an unbalanced brace or a text that changes in any way but the order of timing groups makes it
fail with exit status 1, and the file is then left as it was.

usage: sort_liberty_arcs.py MODEL.lib [OUT.lib]   (in place without OUT)
"""
import re
import sys

OPEN = re.compile(r'^\s*[A-Za-z_][A-Za-z0-9_]*\s*\(.*\)\s*\{\s*$')
CLOSE = re.compile(r'^\s*\}\s*;?\s*$')
ATTRIBUTE = re.compile(r'^\s*[A-Za-z_][A-Za-z0-9_]*\s*(:[^{}]*|\(.*\)\s*;)\s*$')
CONTINUED = re.compile(r'^\s*("[^"]*"\s*,\s*)*("[^"]*"\s*)?(\\|\);)\s*$|^\s*[A-Za-z_][A-Za-z0-9_]*\s*\(.*\\\s*$')
COMMENT = re.compile(r'^\s*(/\*.*\*/)?\s*$')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{\s*$')


class Group:
    def __init__(self, head):
        self.head = head
        self.children = []  # lines (str) and groups
        self.tail = None

    def lines(self):
        out = [self.head]
        for child in self.children:
            out.extend(child.lines() if isinstance(child, Group) else [child])
        out.append(self.tail)
        return out

    def attribute(self, name):
        pattern = re.compile(r'^\s*' + name + r'\s*:\s*"?([^";]*?)"?\s*;?\s*$')
        for child in self.children:
            if isinstance(child, str):
                match = pattern.match(child)
                if match:
                    return match.group(1)
        return ''


def parse(lines):
    root = Group(None)
    stack = [root]
    for number, line in enumerate(lines, 1):
        if OPEN.match(line):
            group = Group(line)
            stack[-1].children.append(group)
            stack.append(group)
        elif CLOSE.match(line):
            if len(stack) == 1:
                raise ValueError(f'line {number}: a closing brace with no group open')
            stack.pop().tail = line
        elif ATTRIBUTE.match(line) or CONTINUED.match(line) or COMMENT.match(line):
            stack[-1].children.append(line)
        else:
            raise ValueError(f'line {number}: not read: {line.rstrip()}')
    if len(stack) != 1:
        raise ValueError(f'{len(stack) - 1} groups not closed at the end of the file')
    return root


def sort_groups(group):
    """sorts the timing() children of every group, in place; returns how many groups moved"""
    moved = 0
    places = [i for i, child in enumerate(group.children)
              if isinstance(child, Group) and TIMING.match(child.head)]
    if len(places) > 1:
        timings = [group.children[i] for i in places]
        ordered = sorted(timings, key=lambda t: (t.attribute('related_pin'), t.attribute('timing_type'),
                                                 t.attribute('timing_sense'), ''.join(t.lines())))
        moved += sum(1 for a, b in zip(timings, ordered) if a is not b)
        for i, t in zip(places, ordered):
            group.children[i] = t
    for child in group.children:
        if isinstance(child, Group):
            moved += sort_groups(child)
    return moved


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    source = argv[1]
    target = argv[2] if len(argv) == 3 else source
    with open(source) as handle:
        lines = handle.read().splitlines(keepends=True)
    if not lines:
        print(f'sort_liberty_arcs: {source} is empty', file=sys.stderr)
        return 1
    try:
        root = parse(lines)
    except ValueError as error:
        print(f'sort_liberty_arcs: {source}: {error}', file=sys.stderr)
        return 1
    timing_count = sum(1 for line in lines if TIMING.match(line))
    if timing_count == 0:
        print(f'sort_liberty_arcs: {source} holds no timing() group', file=sys.stderr)
        return 1
    moved = sort_groups(root)
    out = []
    for child in root.children:
        out.extend(child.lines() if isinstance(child, Group) else [child])
    if sorted(out) != sorted(lines) or len(out) != len(lines):
        print(f'sort_liberty_arcs: {source}: sorting changed more than the order of groups', file=sys.stderr)
        return 1
    with open(target, 'w') as handle:
        handle.writelines(out)
    print(f'sort_liberty_arcs: {target}: {timing_count} timing groups, {moved} moved into order')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
