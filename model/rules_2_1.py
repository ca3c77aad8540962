#!/usr/bin/env python3
# Release 2.1 rules of the reference model

import argparse
import os
import runpy
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ssw_model as m  # noqa: E402


def window_chain_2_1(phases, mags):
    """Window differences of release 2.1, each wrapped on its own against window 0."""
    return [m.wrap16(phase - phases[0]) for phase in phases]


def loop_step_2_1(config, integ, timing):
    """Loop filter of release 2.1: the integrator saturates and the sum wraps modulo 2^32."""
    integ = m.sat32(integ + (timing << config.ki))
    return integ, (config.freq_base + (timing << config.kp) + integ) & m.MASK32


# Rule of each finding, with the model function that release 3.0 changed
RULES = {
    'F-3': ('loop_step', loop_step_2_1),
    'F-4': ('window_chain', window_chain_2_1),
}


def turn_back(names):
    """Give the model release 2.1's formula for each finding named."""
    for name in names:
        function, formula = RULES[name]
        setattr(m, function, formula)


def main():
    parser = argparse.ArgumentParser(
        description='Run a case generator with some of release 3.0\'s model rules turned back')
    parser.add_argument('--turn-back', default='',
                        help='findings whose rule goes back to release 2.1, comma separated (%s)'
                        % ', '.join(RULES))
    parser.add_argument('script', help='generator to run')
    parser.add_argument('arguments', nargs=argparse.REMAINDER, help='its arguments')
    args = parser.parse_args()
    names = [name for name in args.turn_back.split(',') if name]
    unknown = [name for name in names if name not in RULES]
    if unknown:
        parser.error('no rule for %s; the rules are %s' % (', '.join(unknown), ', '.join(RULES)))
    turn_back(names)
    sys.argv = [args.script] + args.arguments
    runpy.run_path(args.script, run_name='__main__')


if __name__ == '__main__':
    main()
