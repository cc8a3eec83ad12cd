"""Replace one pattern in a file of the two-lane grade's copy.

Usage: substitute.py FILE PATTERN REPLACEMENT [COUNT]

PATTERN is a Python regular expression, matched line by line (re.MULTILINE).
The file is rewritten in place. The step fails, and leaves the file as it was,
unless the pattern matches exactly COUNT times (1 by default), so that a source
that has moved on is never copied with a substitution silently missing.
"""
import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    path, pattern, replacement = sys.argv[1:4]
    expected = int(sys.argv[4]) if len(sys.argv) == 5 else 1
    with open(path) as handle:
        text = handle.read()
    changed, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != expected:
        sys.exit(f"substitute: {path}: '{pattern}' matched {count} times, expected {expected}")
    with open(path, "w") as handle:
        handle.write(changed)
    print(f"substitute: {path}: '{pattern}' -> '{replacement}' ({count})")


if __name__ == "__main__":
    main()
