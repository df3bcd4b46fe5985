#!/usr/bin/env python3
"""Parse every reStructuredText document and fail on any warning."""

import glob
import io
import sys

try:
    import docutils.core
except ImportError:
    sys.exit("check_docs: docutils is not installed (pip install docutils)")


def check(path):
    messages = io.StringIO()
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": messages}
    with open(path) as handle:
        docutils.core.publish_doctree(handle.read(), source_path=path, settings_overrides=settings)
    return [line for line in messages.getvalue().splitlines() if line.strip()]


def main():
    paths = sorted(sys.argv[1:] or glob.glob("doc/*.rst"))
    if not paths:
        sys.exit("check_docs: no documents found")
    passed = failed = 0
    for path in paths:
        problems = check(path)
        if problems:
            failed += 1
            print(f"check_docs: {path} FAILED")
            for line in problems[:10]:
                print("    " + line)
        else:
            passed += 1
            print(f"check_docs: {path} ok")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
