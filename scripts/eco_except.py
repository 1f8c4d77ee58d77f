#!/usr/bin/env python3
"""Write the frozen table's exceptions of an ECO configuration from the import stage's list of removed cells."""
import re
import sys

config, removed = sys.argv[1], sys.argv[2]
names = [line.strip().replace('\\', '') for line in open(removed) if line.strip()]
listed = ', '.join(f'"{name}"' for name in names)
text = open(config).read()
line = f'except = [{listed}]'
text, count = re.subn(r'^except = \[.*\]$', line, text, flags=re.M)
if count != 1:
    sys.exit(f'eco except: {config} has no single except line')
open(config, 'w').write(text)
print(f'eco except: {len(names)} removed cells listed in {config}')
