#!/usr/bin/env python3
# ============================================================================
# check_table.py - fitter microprogram and constants against the model
# ============================================================================

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, '..', '..', '..')
sys.path.insert(0, os.path.join(ROOT, 'model'))
import prf_model  # noqa: E402

OPTION_FIELDS = {
    'NONE': {},
    'NEG_P': {'neg_p': 1},
    'NEG_C': {'neg_c': 1},
    'AMP_START': {'mode': 1},
    'AMP_NEXT': {'mode': 2},
    'CORDIC_X': {'mode': 3},
    'CORDIC_Y': {'mode': 4},
    'CORDIC_LOOP': {'mode': 5},
    'END': {'end': 1},
    'WAIT1': {'wait': 1},
    'WAIT2': {'wait': 2},
    'WAIT3': {'wait': 3},
    'AFTER_DIV': {'after_div': 1},
}

# Segment orders that the fitter can take, each entry a run or a read
PATHS = (
    ('G', 'GRAM', 'DET', 'D', 'PAIR', 'SQ1', 'SQ2', 'DF1', 'DF2', 'DF1', 'AMP_PAIR1', 'AMP', 'DF2',
     'AMP_PAIR2', 'AMP'),
    ('G', 'GRAM', 'DET', 'D', 'PAIR', 'SQ1', 'SQ2', 'DF1', 'DF2', 'DF1', 'AMP_ONE1', 'AMP'),
    ('G', 'GRAM', 'DET', 'D', 'PAIR', 'SQ1', 'SQ2', 'DF1', 'DF2', 'DF2', 'AMP_ONE2', 'AMP'),
    ('G', 'GRAM', 'DET', 'D', 'SINGLE', 'DFS', 'DFS', 'AMP_ONE1', 'AMP'),
    ('G', 'D', 'SINGLE', 'DFS', 'DFS', 'AMP_ONE1', 'AMP'),
)


def parse_number(text):
    text = text.replace('_', '')
    match = re.fullmatch(r"(\d+)?'[sS]?([dhb])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {'d': 10, 'h': 16, 'b': 2}[match.group(2)])
    return int(text)


def check_paths():
    """Runs every segment order on zero data, so that each read is checked
    against the place and cycle of its value."""
    failures = []
    jobs = [(0, 0)] * 7
    for path in PATHS:
        datapath = prf_model.Datapath()
        try:
            for step in path:
                if step == 'G':
                    datapath.load_jobs(jobs, 0, 3)
                elif step == 'D':
                    datapath.load_jobs(jobs, 3, 7)
                elif step in prf_model.LABELS:
                    datapath.run(step)
                else:
                    datapath.value(step)
        except prf_model.ScheduleError as error:
            failures.append('path %s: %s' % (' '.join(path), error))
    return failures


def main():
    source = open(os.path.join(ROOT, 'rtl', 'prf_fit.sv')).read()
    failures = []

    names = {}
    for name, value in re.findall(r"localparam\s+logic\s+\[\d+:0\]\s+(\w+)\s*=\s*([\w']+);", source):
        names[name] = names[value] if value in names else parse_number(value)

    def value_of(token):
        token = token.strip()
        return names[token] if token in names else parse_number(token)

    # Microprogram
    entries = re.findall(r"7'd(\d+):\s+microcode = (mac|div)\(([^)]*)\);", source)
    if len(entries) != len(prf_model.TABLE):
        failures.append('table has %d entries, model %d' % (len(entries), len(prf_model.TABLE)))
    for address, op, arguments in entries:
        address = int(address)
        fields = [a.strip() for a in arguments.split(',')]
        if op == 'mac':
            dst, x, y, c, options = fields
        else:
            dst, x, y, options = fields
            c = 'C_ZERO'
        rtl = dict(op=int(op == 'div'), dst=value_of(dst), x=value_of(x), y=value_of(y), c=value_of(c),
                   neg_p=0, neg_c=0, mode=0, wait=0, after_div=0, end=0)
        for option in options.split('|'):
            rtl.update(OPTION_FIELDS[option.strip()])
        model = prf_model.TABLE[address] if address < len(prf_model.TABLE) else None
        if rtl != model:
            failures.append('entry %d: RTL %s, model %s' % (address, rtl, model))

    # Labels
    for label, address in prf_model.LABELS.items():
        if names.get('L_' + label) != address:
            failures.append('label %s: RTL %s, model %d' % (label, names.get('L_' + label), address))

    # Constants, their codes and words
    words = dict(re.findall(r"(C_\w+)\s*:\s*\w+_constant = 28'h([0-9a-fA-F]+);", source))
    for name, word in prf_model.CONSTANTS.items():
        if names.get(name) != prf_model.operand_code(name) or int(words.get(name, '0'), 16) != prf_model.fp_encode(word):
            failures.append('constant %s: RTL code %s word %s, model code %d word %07x' % (
                name, names.get(name), words.get(name), prf_model.operand_code(name), prf_model.fp_encode(word)))
    if names.get('SHIFT') != prf_model.SHIFT_CODE or names.get('C_ZERO') != prf_model.operand_code('C_ZERO'):
        failures.append('shift or zero code differs')

    # Banks and the places that the control reads
    for bank, size in prf_model.BANK_SIZE.items():
        match = re.search(r"for \(genvar r = 0; r < (\d+); r\+\+\) begin : g_word_%s" % bank.lower(), source)
        if not match or int(match.group(1)) != size:
            failures.append('bank %s: RTL %s words, model %d' % (bank, match and match.group(1), size))
    for value in ('DET', 'SQ1', 'SQ2', 'DF1', 'DF2', 'DFS', 'AMP'):
        if names.get('R_' + value) != prf_model.destination_code(value):
            failures.append('place of %s: RTL %s, model %s' % (value, names.get('R_' + value), prf_model.PLACE[value]))
    places = {(int(job), int(part)): value_of(place) for job, part, place in
              re.findall(r"\{3'd(\d), 1'b(\d)\}: job_place = (\w+);", source)}
    for job, pair in enumerate(prf_model.JOB_VALUES):
        for part, value in enumerate(pair):
            if places.get((job, part)) != prf_model.destination_code(value):
                failures.append('place of %s: RTL %s, model %s' % (value, places.get((job, part)),
                                                                   prf_model.PLACE[value]))

    # CORDIC angles
    angles = [int(a) for a in re.findall(r"4'd\d+:\s+atan_step = 18'd(\d+);", source)]
    if angles != prf_model.CORDIC_ANGLES:
        failures.append('CORDIC angles: RTL %s, model %s' % (angles, prf_model.CORDIC_ANGLES))

    # Rules
    for name, want in (('STEP_LIMIT', prf_model.STEP_LIMIT), ('WINDOW', prf_model.WINDOW),
                       ('DET_FLOOR_EXP', prf_model.DET_FLOOR_EXP), ('WEAK_EXP_GAP', prf_model.WEAK_EXP_GAP),
                       ('ANGLE_LEAD', prf_model.ANGLE_LEAD)):
        if names.get(name) != want:
            failures.append('%s: RTL %s, model %d' % (name, names.get(name), want))
    offsets = {}
    for jobs, value in re.findall(r"((?:3'd\d,\s*)*3'd\d):\s+job_offset = 15'd(\d+);", source):
        for job in re.findall(r"3'd(\d)", jobs):
            offsets[int(job)] = int(value)
    if [offsets.get(j, 0) for j in range(7)] != list(prf_model.JOB_OFFSET):
        failures.append('job offsets: RTL %s, model %s' % (offsets, prf_model.JOB_OFFSET))

    # Schedule
    failures += check_paths()

    for failure in failures:
        print(failure)
    if failures:
        print('TABLE FAIL')
        return 1
    print('table check: %d entries, %d constants, labels, places, angles, rules and %d segment orders agree' % (
        len(entries), len(prf_model.CONSTANTS), len(PATHS)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
