#!/usr/bin/env python3
"""routes.py BASE.def ECO.def CHANGED_NETS TOP_LAYER REPORT: the ECO's routing against the base's,
net by net; the report is written only when the comparison passes."""
import re
import sys


def section(text, name):
    start = re.search(r'^%s \d+ ;' % name, text, re.M)
    end = re.search(r'^END %s' % name, text, re.M)
    if not start or not end:
        sys.exit('routes: no %s section' % name)
    return text[start.end():end.start()]


def nets(text):
    routes = {}
    for entry in section(text, 'NETS').split(';\n'):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r'-\s+(\S+)', entry)
        if not match:
            sys.exit('routes: unparsed net entry: %s' % entry[:80])
        wiring = re.search(r'\+\s+(ROUTED|FIXED|COVER)\b.*', entry, re.S)
        routes[match.group(1)] = wiring.group(0).split() if wiring else []
    return routes


def segments(tokens):
    found = []
    for token in tokens:
        if token in ('ROUTED', 'FIXED', 'COVER', 'NEW'):
            found.append([])
        elif found:
            found[-1].append(token)
    return [' '.join(segment) for segment in found]


def levels(segment):
    words = segment.split()
    used = {level(words[0])} if words else set()
    used |= {int(word[4]) for word in words if re.match(r'VIA\d\d$', word)}
    return used


def level(layer):
    match = re.match(r'M(\d+)$', layer)
    return int(match.group(1)) if match else 0


def upper(tokens, top):
    return sorted(segment for segment in segments(tokens) if max(levels(segment), default=0) > top)


base_text = open(sys.argv[1]).read()
eco_text = open(sys.argv[2]).read()
changed = set(open(sys.argv[3]).read().split())
top = level(sys.argv[4])
base = nets(base_text)
eco = nets(eco_text)
failed = False
lines = []


def say(line):
    print(line)
    lines.append(line)


if section(base_text, 'SPECIALNETS') != section(eco_text, 'SPECIALNETS'):
    say('routes: FAIL the supply wiring differs')
    failed = True

for name in sorted(set(base) | set(eco)):
    before = base.get(name)
    after = eco.get(name)
    if before == after:
        continue
    used = sorted({'M%d' % number for segment in segments(after or []) for number in levels(segment)})
    if name in changed:
        say('routes: changed net %s on %s' % (name, ' '.join(used)))
        if upper(after or [], top):
            say('routes: FAIL %s is routed above M%d' % (name, top))
            failed = True
    elif before is None or after is None:
        say('routes: FAIL %s is %s' % (name, 'new' if before is None else 'gone'))
        failed = True
    else:
        say('routes: net %s touched by the router, now on %s' % (name, ' '.join(used)))
        if upper(before, top) != upper(after, top):
            say('routes: FAIL %s has other wires above M%d' % (name, top))
            failed = True

touched = [name for name in set(base) | set(eco) if base.get(name) != eco.get(name)]
say('routes: %d nets differ, %d of them changed by the ECO, %d nets compared' %
      (len(touched), len(changed & set(touched)), len(set(base) | set(eco))))
if not failed:
    open(sys.argv[5], 'w').write('\n'.join(lines) + '\n')
sys.exit(1 if failed else 0)
