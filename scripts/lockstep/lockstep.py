#!/usr/bin/env python3
"""Lock-step comparison of the engine's RTL against the RTL of an earlier commit.

Both designs run side by side under the top's testbench (tb/cse_tb.v), driven by the same stimulus: the
testbench instantiates ``cse``, and this script writes a ``cse`` of its own that holds the RTL of the work
tree (its top renamed ``cse_new``) and the RTL of the reference commit (every module renamed ``ref_*``), feeds
both the same inputs and drives the testbench from the new design's outputs. On every falling edge of ``clk``
after both designs' core reset has been released, every output of the two must be equal, four-state (``!==``),
and so must each pair of internal expressions in the probe file. A run passes only with the testbench's own
``BENCH PASS``, no mismatch and a count of compared cycles above zero.

The reference RTL comes from git (``git show REF:FILE``, the file list of the reference commit's design.json),
so the check needs the repository's history. Tests are the testbench's own (design.json, bench plusargs).

    lockstep.py --ref COMMIT --out DIR [--ref-patch FILE] [--probes FILE] [--fault FILE] [--test NAME ...] [-j N]

--ref-patch names a unified diff (paths as in the repository, one level of prefix) that is applied to the
reference RTL before the run, for changes of behaviour that both sides must carry.

--fault names a JSON file (file, from, to) that changes one of the work tree's RTL files in a copy, for the
check's negative run; the text 'from' must stand exactly once in the file.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PORT = re.compile(r'^\s*(input|output)\s+wire\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$')


def fail(message):
    print(f"LOCKSTEP FAIL: {message}")
    sys.exit(1)


def git_show(ref, path):
    result = subprocess.run(['git', '-C', ROOT, 'show', f'{ref}:{path}'], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {ref}:{path}: {result.stderr.strip()}")
    return result.stdout


def patched(texts, patch):
    """The reference texts with a unified diff applied by patch(1); any hunk that does not apply fails."""
    with tempfile.TemporaryDirectory() as tree:
        for path, text in texts.items():
            os.makedirs(os.path.join(tree, os.path.dirname(path)), exist_ok=True)
            with open(os.path.join(tree, path), 'w') as handle:
                handle.write(text)
        result = subprocess.run(['patch', '-p1', '--batch', '--forward', '--no-backup-if-mismatch', '-d', tree,
                                 '-i', os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply to the reference: {(result.stdout + result.stderr).strip()}")
        changed = {}
        for path in texts:
            with open(os.path.join(tree, path)) as handle:
                changed[path] = handle.read()
        return changed


def top_ports(text, name):
    """The ANSI port list of module NAME: [(direction, range, port)]."""
    start = re.search(r'\bmodule\s+' + name + r'\s*\(', text)
    if not start:
        fail(f"no module {name}")
    ports = []
    for line in text[start.end():].splitlines():
        if line.strip().startswith(');'):
            return ports
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or '', match.group(3)))
        elif line.strip() and not line.strip().startswith('//'):
            fail(f"unparsed port line of {name}: {line.strip()}")
    fail(f"no end to the port list of {name}")


def rename_modules(text, names, prefix):
    for name in sorted(names, key=len, reverse=True):
        text = re.sub(r'\b' + name + r'\b', prefix + name, text)
    return text


def probes(path):
    pairs = []
    if not path:
        return pairs
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            fields = [field.strip() for field in line.split(';')]
            if len(fields) != 3 or not all(fields):
                fail(f"{path}:{number}: want 'NEW ; REFERENCE ; ENABLE'")
            pairs.append(fields)
    return pairs


def wrapper(ports, pairs):
    lines = ['// Written by scripts/lockstep/lockstep.py: the new and the reference engine side by side', '',
             'module cse (']
    lines += [f'  {direction} wire {rng} {name}{"," if k + 1 < len(ports) else ""}'
              for k, (direction, rng, name) in enumerate(ports)]
    lines += [');', '']
    for direction, rng, name in ports:
        if direction == 'output':
            lines.append(f'  wire {rng} ref_{name};')
    for tag, target in (('u_new', 'cse_new'), ('u_ref', 'ref_cse')):
        lines.append(f'  {target} {tag} (')
        conns = []
        for direction, rng, name in ports:
            signal = name if (direction == 'input' or tag == 'u_new') else f'ref_{name}'
            conns.append(f'    .{name} ({signal})')
        lines.append(',\n'.join(conns))
        lines.append('  );')
    lines += ['', '  integer cycles = 0;', '  integer mismatches = 0;', '  integer probe_checks = 0;',
              '  wire both_out_of_reset = u_new.rst_steer_n === 1\'b1 && u_ref.rst_steer_n === 1\'b1 &&',
              '                           u_new.rst_migrate_n === 1\'b1 && u_ref.rst_migrate_n === 1\'b1;', '',
              '  task automatic mismatch(input [8*64-1:0] what);', '    begin',
              '      mismatches = mismatches + 1;',
              '      if (mismatches <= 20) $display("lockstep: cycle %0d: %0s differs", cycles, what);',
              '    end', '  endtask', '',
              '  always @(negedge clk) begin', '    if (both_out_of_reset) begin', '      cycles = cycles + 1;']
    for direction, rng, name in ports:
        if direction == 'output':
            lines.append(f'      if ({name} !== ref_{name}) mismatch("{name}");')
    for k, (new, ref, enable) in enumerate(pairs):
        lines.append(f'      if ({enable}) begin probe_checks = probe_checks + 1; '
                     f'if (({new}) !== ({ref})) mismatch("probe {k}"); end')
    lines += ['    end', '  end', '',
              '  final begin',
              '    if (mismatches == 0 && cycles > 0)',
              '      $display("LOCKSTEP PASS: %0d cycles, %0d probe checks", cycles, probe_checks);',
              '    else',
              '      $display("LOCKSTEP FAIL: %0d mismatches in %0d cycles", mismatches, cycles);',
              '  end', '', 'endmodule', '']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--ref', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--cells', required=True, help='simulation models of the kit cells')
    parser.add_argument('--ref-patch')
    parser.add_argument('--probes')
    parser.add_argument('--fault')
    parser.add_argument('--test', action='append', default=[])
    parser.add_argument('-j', type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, 'design.json')))
    ref_design = json.loads(git_show(args.ref, 'design.json'))
    os.makedirs(args.out, exist_ok=True)

    # reference RTL, every module renamed
    ref_texts = {path: git_show(args.ref, path) for path in ref_design['files']}
    if args.ref_patch:
        ref_texts = patched(ref_texts, args.ref_patch)
    ref_names = set()
    for text in ref_texts.values():
        ref_names.update(re.findall(r'^\s*module\s+(\w+)', text, re.M))
    ref_files = []
    for path, text in ref_texts.items():
        out = os.path.join(args.out, 'ref_' + os.path.basename(path))
        with open(out, 'w') as handle:
            handle.write(rename_modules(text, ref_names, 'ref_'))
        ref_files.append(out)

    # new RTL, its top renamed; a fault, if any, in a copy of its file
    fault = json.load(open(args.fault)) if args.fault else None
    if fault and fault.get('file') not in design['files']:
        fail(f"the fault names {fault.get('file')}, which is not an RTL source")
    new_files = []
    for path in design['files']:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"missing {path}")
        if fault and path == fault['file']:
            text = open(os.path.join(ROOT, path)).read()
            if text.count(fault['from']) != 1:
                fail(f"the fault's text stands {text.count(fault['from'])} times in {path}, not once")
            out = os.path.join(args.out, 'fault_' + os.path.basename(path))
            with open(out, 'w') as handle:
                handle.write(text.replace(fault['from'], fault['to']))
            if path != 'rtl/cse.v':
                new_files.append(out)
                continue
        if path == 'rtl/cse.v':
            text = open(os.path.join(ROOT, path)).read() if not (fault and path == fault['file']) else \
                text.replace(fault['from'], fault['to'])
            ports = top_ports(text, 'cse')
            out = os.path.join(args.out, 'new_cse.v')
            with open(out, 'w') as handle:
                handle.write(re.sub(r'\bmodule\s+cse\s*\(', 'module cse_new (', text, count=1))
            new_files.append(out)
        else:
            new_files.append(os.path.join(ROOT, path))
    if not any(direction == 'output' for direction, _, _ in ports):
        fail("the top has no outputs to compare")

    pairs = probes(args.probes)
    wrap = os.path.join(args.out, 'lockstep_cse.v')
    with open(wrap, 'w') as handle:
        handle.write(wrapper(ports, pairs))

    bench = design['bench']
    vvp = os.path.join(args.out, 'lockstep.vvp')
    command = ['iverilog', '-g2012', '-o', vvp, '-s', bench['top'], '-DLOCKSTEP']
    command += [os.path.join(ROOT, f) for f in bench['files']]
    command += [wrap, os.path.join(ROOT, 'scripts/fourstate/fakeram_256x128.v'), args.cells]
    command += new_files + ref_files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail("iverilog failed")

    tests = args.test or [p.split('=', 1)[1] for p in bench['plusargs'] if p.startswith('+test=')]
    if not tests:
        fail("no tests")
    cases = os.path.join(ROOT, bench['data'][0])

    def run(test):
        log = os.path.join(args.out, f'{test}.log')
        try:
            result = subprocess.run(['vvp', '-n', vvp, f'+test={test}', f'+cases={cases}'], capture_output=True,
                                    text=True, timeout=1800)
            text = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            text, code = 'timed out after 1800 s\n', -1
        with open(log, 'w') as handle:
            handle.write(text)
        verdict = re.findall(r'^LOCKSTEP (PASS|FAIL).*$', text, re.M)
        line = next((l for l in text.splitlines() if l.startswith('LOCKSTEP')), 'no LOCKSTEP line')
        ok = (code == 0 and 'BENCH PASS' in text.splitlines() and verdict == ['PASS'])
        detail = [l for l in text.splitlines() if l.startswith('lockstep:') or l.startswith('BENCH')][:6]
        return test, ok, line, detail

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.j) as pool:
        for test, ok, line, detail in pool.map(run, tests):
            print(f"{test}: {'pass' if ok else 'FAIL'}: {line}")
            if not ok:
                failed += 1
                for item in detail:
                    print(f"    {item}")
    if failed:
        fail(f"{failed} of {len(tests)} tests")
    print(f"LOCKSTEP PASS: {len(tests)} tests against {args.ref}")


if __name__ == '__main__':
    main()
