"""Run the host tests and report each one."""

import sys
import unittest


class ReportingResult(unittest.TextTestResult):
    def startTest(self, test):
        super().startTest(test)
        print(f"test {test.id()}", flush=True)


def main() -> int:
    suite = unittest.defaultTestLoader.discover("tests", top_level_dir=".")
    runner = unittest.TextTestRunner(resultclass=ReportingResult, verbosity=0, stream=sys.stdout)
    result = runner.run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.skipped)
    passed = result.testsRun - failed
    # A skipped test counts as failed, because a check that cannot run is not a pass
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
