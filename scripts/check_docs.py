#!/usr/bin/env python3
"""Parse every document and fail on any reStructuredText warning or error"""

import sys
from pathlib import Path

import docutils.core
import docutils.utils

TOP_DOCUMENTS = ["doc/specification.rst", "doc/interface.rst", "doc/pins.rst",
                 "doc/io_budget.rst", "doc/design_review.rst", "doc/lockstep.rst"]


def main():
    root = Path(__file__).resolve().parent.parent
    problems = 0
    for name in TOP_DOCUMENTS:
        path = root / name
        if not path.is_file():
            print(f"check_docs: {name} is missing")
            problems += 1
            continue
        print(f"check_docs: parsing {name}")
        try:
            docutils.core.publish_doctree(
                path.read_text(), source_path=str(path),
                settings_overrides={"report_level": 2, "halt_level": 2, "warning_stream": sys.stdout})
        except docutils.utils.SystemMessage as message:
            print(f"check_docs: {name}: {message}")
            problems += 1
    print(f"{len(TOP_DOCUMENTS) - problems} passed, {problems} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
