#!/usr/bin/env python3
"""The design file of a revision: the base's, with its sources taken from the patched copy."""

import json
import sys


def moved(path, root):
    for folder in ('rtl/', 'tb/', 'tests/', 'model/'):
        if path.startswith(folder):
            return f'{root}/{path}'
    return path


def main():
    base, root = sys.argv[1], sys.argv[2].rstrip('/')
    design = json.load(open(base))
    design['files'] = [moved(path, root) for path in design['files']]
    design['inc'] = [moved(path, root) for path in design['inc']]
    bench = design['bench']
    bench['files'] = [moved(path, root) for path in bench['files']]
    bench['inc'] = [moved(path, root) for path in bench['inc']]
    bench['data'] = [moved(path, root) for path in bench['data']]
    design['model'] = moved(design['model'], root)
    # the bench reads its cases from tests/cases unless +cases names the patched copy
    bench['plusargs'] = [f'{line} +cases={root}/tests/cases/' for line in bench['plusargs']]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')


if __name__ == '__main__':
    main()
