#!/usr/bin/env python3
"""Model test runner."""

import os
import sys
import time
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))


class ProgressResult(unittest.TestResult):

    def __init__(self):
        super().__init__()
        self.passed = 0
        self.failed = 0
        self.started = 0.0

    def startTest(self, test):
        super().startTest(test)
        self.started = time.monotonic()
        print(f"RUN  {test.id()}", flush=True)

    def report(self, test, verdict, detail=None):
        print(f"{verdict} {test.id()} ({time.monotonic() - self.started:.1f} s)", flush=True)
        if detail:
            print(detail, flush=True)

    def addSuccess(self, test):
        super().addSuccess(test)
        self.passed += 1
        self.report(test, "PASS")

    def addFailure(self, test, err):
        super().addFailure(test, err)
        self.failed += 1
        self.report(test, "FAIL", self._exc_info_to_string(err, test))

    def addError(self, test, err):
        super().addError(test, err)
        self.failed += 1
        self.report(test, "FAIL", self._exc_info_to_string(err, test))

    # Count a skipped test as failed, because a check that did not run proves nothing
    def addSkip(self, test, reason):
        super().addSkip(test, reason)
        self.failed += 1
        self.report(test, "FAIL", f"skipped: {reason}")

    def addUnexpectedSuccess(self, test):
        super().addUnexpectedSuccess(test)
        self.failed += 1
        self.report(test, "FAIL", "unexpected success")

    def addExpectedFailure(self, test, err):
        super().addExpectedFailure(test, err)
        self.failed += 1
        self.report(test, "FAIL", "expected failure")


def main():
    # Keep bytecode caches out of the source folders
    sys.dont_write_bytecode = True
    sys.path.insert(0, HERE)
    suite = unittest.defaultTestLoader.discover(HERE, pattern="test_*.py", top_level_dir=HERE)
    result = ProgressResult()
    suite.run(result)

    # Treat an empty run as a failure
    if result.passed + result.failed == 0:
        print("no tests found", flush=True)
        result.failed = 1
    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
