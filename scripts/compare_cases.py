#!/usr/bin/env python3
# Case sets against a release

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
CASES = 'tests/cases'
GRADE_150 = CASES + '/grade_150'

# Regenerations: the tree's model, then each rule of release 3.0 turned back
# to release 2.1's formula (model/rules_2_1.py), then both
BASE = '3.0'
TURNED_BACK = ('F-3', 'F-4')
VARIANTS = ((BASE, ''),) + tuple((rule, rule) for rule in TURNED_BACK) + (
    (' and '.join(TURNED_BACK), ','.join(TURNED_BACK)),)

# Folders of the release whose cases the tree no longer has, with the reason
RETIRED = {
    CASES + '/errata': 'release 2.1\'s errata runs, at 150 MHz only; model/gen_errata_cases.py '
                       'now writes the errata runs into both case sets',
}

# Ring ops followed by ARG lines that carry expected answers, and how many
RING_ANSWERS = {0x21: 2, 0x23: 2, 0x25: 1, 0x2E: 4}
RING_ARGS = {0x2D: 1}
RING_STATUS_OPS = (0x20, 0x21, 0x25)

KINDS = ('records', 'FIGURE lines', 'freq words', 'ring answers')


def fail(message):
    print('cases-compare: FAIL %s' % message)
    sys.exit(1)


def git(*args):
    result = subprocess.run(['git', '-C', ROOT] + list(args), capture_output=True, text=True)
    if result.returncode != 0:
        fail('git %s: %s' % (' '.join(args), result.stderr.strip()))
    return result.stdout


class CaseFile(list):
    """The lines that the bench reads, with their line numbers in the file. Comments carry
    the generator's command only."""

    def __init__(self, text):
        numbered = [(number, line.strip()) for number, line in enumerate(text.splitlines(), 1)
                    if line.strip() and not line.lstrip().startswith('//')]
        super().__init__(line for _, line in numbered)
        self.numbers = [number for number, _ in numbered]


def release_files(commit):
    names = git('ls-tree', '-r', '--name-only', commit, CASES).split()
    files = {}
    for name in names:
        if name.endswith('.hex'):
            files[name] = CaseFile(git('show', '%s:%s' % (commit, name)))
    return files


def folder_files(root):
    files = {}
    base = os.path.join(root, CASES)
    for folder, _, names in os.walk(base):
        for name in names:
            if name.endswith('.hex'):
                path = os.path.join(folder, name)
                with open(path) as f:
                    files[os.path.relpath(path, root)] = CaseFile(f.read())
    return files


def regenerate(work, label, rules):
    """make cases into a folder of its own, with the rules given turned back.

    With a rule turned back, a generator whose own checks hold release 3.0's rules
    (the errata runs') stops; the files written before it are still compared, and a
    file that the release has but the regeneration lacks restores nothing.
    """
    root = os.path.join(work, label.replace(' ', '_'))
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)
    python = '%s model/rules_2_1.py --turn-back=%s' % (sys.executable, rules)
    command = ['make', '--no-print-directory', '-C', ROOT, 'cases',
               'CASES_DIR=%s' % os.path.join(root, CASES), 'PYTHON=%s' % python]
    with open(root + '.log', 'w') as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 and not rules:
        fail('make cases with the tree\'s model stopped with exit %d, see %s.log' % (status, root))
    if status != 0:
        print('  make cases with %s turned back stopped with exit %d (%s.log); the files written '
              'before are compared' % (label, status, root))
    return folder_files(root)


def grade_of(name):
    """Speed grade of a case file's set, or its folder for a folder of its own."""
    folder = os.path.dirname(name)
    if folder == CASES:
        return '133'
    if folder == GRADE_150:
        return '150'
    return os.path.relpath(folder, CASES)


def line_kinds(name, lines):
    """What each line of a case file holds."""
    suffix = name.rsplit('_', 1)[-1]
    if suffix in ('rec.hex', 'freq.hex'):
        return ['FIGURE lines'] + [('records' if suffix == 'rec.hex' else 'freq words')] * (
            len(lines) - 1)
    kinds = ['FIGURE lines'] * len(lines)
    if suffix == 'ring.hex':
        index = 0
        while index < len(lines):
            op = int(lines[index], 16) >> 56
            answers = RING_ANSWERS.get(op, 0)
            for offset in range(1, answers + 1):
                if index + offset < len(kinds):
                    kinds[index + offset] = 'ring answers'
            index += 1 + answers + RING_ARGS.get(op, 0)
    return kinds


def kind_of(name, kinds, index, old, new):
    """A ring op whose expected status alone changed is an answer too."""
    if name.endswith('_ring.hex') and kinds[index] == 'FIGURE lines':
        old_value, new_value = int(old, 16), int(new, 16)
        if old_value >> 56 in RING_STATUS_OPS and (old_value ^ new_value) >> 48 == 0 \
                and (old_value ^ new_value) & (0xFF << 48):
            return 'ring answers'
    return kinds[index]


def attribute(old, new, variants, index=None):
    """The rules whose reversal gives release 2.1's line (or file) back, where the tree's
    model gives the tree's."""
    def gives(label, lines):
        regenerated = variants[label]
        if regenerated is None:
            return False
        if index is None:
            return regenerated == lines
        return len(regenerated) == len(lines) and regenerated[index] == lines[index]
    if not gives(BASE, new):
        return None
    singles = [rule for rule in TURNED_BACK if gives(rule, old)]
    if singles:
        return ' or '.join(singles)
    both = VARIANTS[-1][0]
    return both if gives(both, old) else None


def main():
    parser = argparse.ArgumentParser(description='List what differs between the tree\'s case '
                                     'sets and a release\'s, with the model rule that changes it')
    parser.add_argument('--commit', required=True, help='commit of the release')
    parser.add_argument('--release', default='2.1', help='name of the release')
    parser.add_argument('--tree', default=ROOT, help='folder that holds the case sets to compare')
    parser.add_argument('--work', required=True, help='folder for the regenerated sets')
    args = parser.parse_args()

    if subprocess.run(['git', '-C', ROOT, 'cat-file', '-e', args.commit + '^{commit}'],
                      capture_output=True).returncode != 0:
        fail('commit %s of release %s is not in this clone\'s history' % (args.commit,
                                                                          args.release))
    old_files = release_files(args.commit)
    if not old_files:
        fail('no case files in %s at %s' % (CASES, args.commit))
    tree_files = folder_files(args.tree)
    print('Case sets of %s against release %s (%s): %d files of the release, %d of the tree'
          % (os.path.relpath(args.tree, ROOT) if args.tree != ROOT else 'the tree', args.release,
             args.commit[:7], len(old_files), len(tree_files)))

    # Regenerate the sets with each rule turned back, side by side
    os.makedirs(args.work, exist_ok=True)
    print('Regenerating the case sets in %s: %s' % (
        args.work, ', '.join('%s turned back' % label if rules else 'the tree\'s model'
                             for label, rules in VARIANTS)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(VARIANTS)) as pool:
        jobs = {label: pool.submit(regenerate, os.path.abspath(args.work), label, rules)
                for label, rules in VARIANTS}
        regenerated = {label: job.result() for label, job in jobs.items()}

    problems = []

    # The tree's files must be what the generators write
    base = regenerated[BASE]
    for name in sorted(set(tree_files) | set(base)):
        if name not in base:
            problems.append('%s: no generator of make cases writes it' % name)
        elif name not in tree_files:
            problems.append('%s: make cases writes it, the tree has none' % name)
        elif tree_files[name] != base[name]:
            lines = [i for i, (a, b) in enumerate(zip(tree_files[name], base[name])) if a != b]
            where = 'line %d' % tree_files[name].numbers[lines[0]] if lines else 'its length'
            count = len(lines) or abs(len(tree_files[name]) - len(base[name]))
            problems.append('%s: differs from what make cases writes (%s, %d lines in all)'
                            % (name, where, count))

    # Every file of the release, against the tree
    rows = []
    same = 0
    retired = {}
    for name in sorted(old_files):
        old = old_files[name]
        folder = os.path.dirname(name)
        if name not in tree_files:
            if folder in RETIRED:
                retired.setdefault(folder, []).append(os.path.basename(name))
            else:
                problems.append('%s: in release %s, not in the tree' % (name, args.release))
            continue
        new = tree_files[name]
        if new == old:
            same += 1
            continue
        variants = {label: regenerated[label].get(name) for label, _ in VARIANTS}
        counts = dict.fromkeys(KINDS, 0)
        rules = {}
        if len(new) == len(old):
            kinds = line_kinds(name, old)
            for index, (a, b) in enumerate(zip(old, new)):
                if a == b:
                    continue
                kind = kind_of(name, kinds, index, a, b)
                counts[kind] += 1
                rule = attribute(old, new, variants, index)
                if rule is None:
                    problems.append('%s: %s at line %d (%s to %s) comes back with no rule turned '
                                    'back' % (name, kind[:-1], new.numbers[index], a, b))
                else:
                    rules[rule] = rules.get(rule, 0) + 1
        else:
            counts['FIGURE lines'] = abs(len(new) - len(old))
            rule = attribute(old, new, variants)
            if rule is None:
                problems.append('%s: %d data lines in release %s, %d in the tree, and no rule '
                                'turned back gives the release\'s file' % (name, len(old),
                                                                           args.release, len(new)))
            else:
                rules[rule] = counts['FIGURE lines']
        run = os.path.basename(name).rsplit('_', 1)[0]
        named = ', '.join('%s (%d)' % (rule, count) if len(rules) > 1 else rule
                          for rule, count in sorted(rules.items()))
        rows.append((grade_of(name), run, os.path.relpath(name, CASES), counts, named or 'none'))

    # Changed files, by grade and run
    print()
    print('Files of release %s that differ in the tree, with the lines that differ by kind and '
          'the rules whose reversal restores them (lines for each where several):' % args.release)
    header = ('grade', 'run', 'file') + KINDS + ('rule',)
    widths = [5, 16, 28, 7, 12, 10, 12, 12]
    print('  '.join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    for grade, run, name, counts, rule in sorted(rows, key=lambda row: row[:3]):
        cells = (grade, run, name) + tuple(str(counts[kind]) for kind in KINDS) + (rule,)
        print('  '.join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print('FIGURE lines are the headers and stimulus lines, which set the records, cycles, stops '
          'and gates that the bench prints as FIGURE lines. A line that comes back only with both '
          'rules turned back is named by both.')
    print('%d files of release %s are unchanged.' % (same, args.release))
    for folder, names in sorted(retired.items()):
        print('Retired: %s, %d files (%s).' % (folder, len(names), RETIRED[folder]))
    new_names = sorted(set(tree_files) - set(old_files))
    if new_names:
        runs = sorted({'%s %s' % (grade_of(name), os.path.basename(name).rsplit('_', 1)[0])
                       for name in new_names})
        print('New in the tree: %d files, of %s.' % (len(new_names), ', '.join(runs)))

    if problems:
        print()
        for problem in problems:
            print('cases-compare: FAIL %s' % problem)
        print('cases-compare: FAIL %d differences that no rule explains' % len(problems))
        sys.exit(1)
    print('cases-compare: PASS %d files differ from release %s, each line restored by turning '
          'back the rule named' % (len(rows), args.release))


if __name__ == '__main__':
    main()
