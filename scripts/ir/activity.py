#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r'^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(\w+ \d+\))* \(TC (\d+)\)\)$')
ACCESS = re.compile(r'^ACCESS (\S+) (\d+) (\d+)$')
WINDOW = re.compile(r'^ACTIVITY (start|end) ([0-9.]+) ns$')
TIMESCALE = re.compile(r'^\(TIMESCALE (\d+)(fs|ps|ns)\)$')
DURATION = re.compile(r'^\(DURATION (\d+)\)$')
SCALE_PS = {'fs': 0.001, 'ps': 1.0, 'ns': 1000.0}


def fail(message):
    sys.stderr.write('activity: %s\n' % message)
    sys.exit(1)


def read_log(path):
    window = {}
    access = {}
    with open(path) as log:
        for line in log:
            line = line.strip()
            match = WINDOW.match(line)
            if match:
                window[match.group(1)] = float(match.group(2))
                continue
            match = ACCESS.match(line)
            if match:
                path_name = match.group(1)
                if not path_name.endswith('.u_access_count'):
                    fail('access counter outside a macro: %s' % path_name)
                macro = path_name[:-len('.u_access_count')].replace('.', '/')
                access[macro] = (int(match.group(2)), int(match.group(3)))
    if 'start' not in window or 'end' not in window:
        fail('%s has no activity window' % path)
    if not access:
        fail('%s has no access counts' % path)
    return window, access


def read_saif(path):
    nets = {}
    stack = []
    timescale_ps = None
    duration = None
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith('(INSTANCE '):
                stack.append(text[len('(INSTANCE '):])
            elif text == '(NET':
                stack.append(None)
            elif text == ')':
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None:
                match = NET.match(text)
                if not match:
                    fail('unread SAIF line: %s' % text)
                scope = '/'.join(name for name in stack if name is not None)
                name = match.group(1).replace('\\', '')
                nets[scope + '/' + name] = (int(match.group(3)), int(match.group(4)))
            else:
                match = TIMESCALE.match(text)
                if match:
                    timescale_ps = int(match.group(1)) * SCALE_PS[match.group(2)]
                match = DURATION.match(text)
                if match:
                    duration = int(match.group(1))
    if timescale_ps is None or duration is None:
        fail('%s has no TIMESCALE or DURATION' % path)
    return nets, timescale_ps, duration


def hierarchy(name):
    """A design name in the file's form: levels joined by '/', no escapes."""
    return name.replace('\\', '').replace('.', '/')


def bench_path(scope, kind, name):
    """The file's name for a register's output, a port or a macro pin of the level."""
    if kind == 'register':
        return scope + '/' + hierarchy(re.sub(r'\$_[A-Za-z0-9_]+$', '', name))
    if kind == 'port':
        return scope + '/' + name.replace('\\', '')
    if kind == 'pin':
        instance, _, pin = name.rpartition('/')
        return scope + '/' + hierarchy(instance) + '/' + pin.replace('\\', '')
    fail('unknown request kind %s' % kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--saif', required=True)
    parser.add_argument('--log', required=True, help='the bench log with the window and the access counts')
    parser.add_argument('--scope', required=True, help='the level in the bench, levels joined by /')
    parser.add_argument('--requests', required=True, help='lines of kind (register, port, pin, macro) and name')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    window, access = read_log(arguments.log)
    nets, timescale_ps, duration = read_saif(arguments.saif)

    # The dump starts at the window and the bench stops at its end, so the counts cover the window alone.
    # Time spent high is counted from the window's start; time before it is counted as low.
    end = window['end'] * 1000.0 / timescale_ps
    if abs(duration - end) > 1.0:
        fail('SAIF duration %d does not end at the window (%.0f)' % (duration, end))
    window_length = (window['end'] - window['start']) * 1000.0 / timescale_ps

    scope = arguments.scope.strip('/')
    scope_access = {name[len(scope) + 1:]: counts for name, counts in access.items() if name.startswith(scope + '/')}
    cycles = {counts[1] for counts in scope_access.values()}
    if len(cycles) != 1:
        fail('macros under %s count %s window cycles' % (scope, sorted(cycles) or 'no'))
    cycles = cycles.pop()

    requested = {}
    found = {}
    with open(arguments.requests) as requests, open(arguments.out, 'w') as out:
        out.write('# window %.1f to %.1f ns, %d core cycles, scope %s\n' % (window['start'], window['end'], cycles, scope))
        for line in requests:
            fields = line.split(None, 1)
            if len(fields) != 2:
                fail('unread request: %s' % line.strip())
            kind, name = fields[0], fields[1].strip()
            requested[kind] = requested.get(kind, 0) + 1
            if kind == 'macro':
                counts = scope_access.get(hierarchy(name))
                if counts is None:
                    continue
                out.write('macro\t%s\t%.6f\n' % (name, counts[0] / counts[1]))
            else:
                path = bench_path(scope, kind, name)
                counts = nets.get(path)
                if counts is None:
                    continue
                high, toggles = counts
                duty = min(max(high / window_length, 0.0), 1.0)
                out.write('%s\t%s\t%.6f\t%.4f\n' % (kind, name, toggles / cycles, duty))
            found[kind] = found.get(kind, 0) + 1
    print(' '.join('%s %d/%d' % (kind, found.get(kind, 0), requested[kind]) for kind in sorted(requested)))


if __name__ == '__main__':
    main()
