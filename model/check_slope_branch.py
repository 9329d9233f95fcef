import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amdem_model as model  # noqa: E402

# Largest |X| per group: both spectrum components at -32768 times the largest
# axis level, plus the largest |D|^2 times a 12-bit seed of -2048.
LARGEST_LEVEL = {model.TERTIARY: 1, model.SECONDARY: 3, model.PRIMARY: 7}
GROUPS = [model.TERTIARY, model.SECONDARY, model.PRIMARY]
STEPS = (1, 2, 5)
WIDTH = 32


def bound(group):
    level = LARGEST_LEVEL[group]
    return 2 * level * 32768 + 2 * level * level * 2048


def constant(value):
    return "(_ bv%d %d)" % (value % (1 << WIDTH), WIDTH)


def within(name, low, high):
    return "(and (bvsge %s %s) (bvsle %s %s))" % (name, constant(low), name, constant(high))


def saturated(expression, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    return "(ite (bvsgt %s %s) %s (ite (bvslt %s %s) %s %s))" % (
        expression, constant(high), constant(high), expression, constant(low), constant(low), expression)


def rounded(name, shift):
    return "(bvadd (bvashr %s %s) ((_ zero_extend %d) ((_ extract %d %d) %s)))" % (
        name, constant(shift), WIDTH - 1, shift - 1, shift - 1, name)


def problem(steps, from_start):
    """One component of one chain for `steps` carriers, the last taking the slope-alone branch.

    Each carrier may be of any group and followed by any step, and its correction X
    is free within the group's bound, which covers every spectrum and decision.
    """
    lines = ["(set-logic QF_BV)"]
    declare = lambda name: lines.append("(declare-const %s (_ BitVec %d))" % (name, WIDTH))
    define = lambda name, expression: (declare(name), lines.append("(assert (= %s %s))" % (name, expression)))
    declare("p0")
    declare("s0")
    if from_start:
        lines.append("(assert %s)" % within("p0", -2048, 2047))
        lines.append("(assert (= s0 %s))" % constant(0))
    else:
        lines.append("(assert %s)" % within("p0", -32768, 32767))
        lines.append("(assert %s)" % within("s0", -32768, 32767))
    for n in range(steps):
        declare("x%d" % n)
        declare("k%d" % n)
        lines.append("(assert (or %s))" % " ".join("(= k%d %s)" % (n, constant(k)) for k in STEPS))
        choices = []
        level = slope = None
        for index, group in enumerate(GROUPS):
            lines.append("(declare-const g%d_%d Bool)" % (n, index))
            choices.append("g%d_%d" % (n, index))
            lines.append("(assert (=> g%d_%d %s))" % (n, index, within("x%d" % n, -bound(group), bound(group))))
            step = rounded("x%d" % n, model.ACQUISITION_STEP[group])
            turn = rounded("x%d" % n, model.ACQUISITION_SLOPE[group])
            level = step if level is None else "(ite g%d_%d %s %s)" % (n, index, step, level)
            slope = turn if slope is None else "(ite g%d_%d %s %s)" % (n, index, turn, slope)
        lines.append("(assert (or %s))" % " ".join(choices))
        define("l%d" % n, "(bvadd p%d %s)" % (n, level))
        define("t%d" % n, "(bvadd s%d %s)" % (n, slope))
        define("s%d" % (n + 1), saturated("t%d" % n, 16))
        define("p%d" % (n + 1), saturated("(bvadd %s (bvmul k%d s%d))" % (saturated("l%d" % n, 16), n, n + 1), 16))
    last = steps - 1
    lines.append("(assert (and (not %s) %s))" % (within("t%d" % last, -32768, 32767),
                                                 within("l%d" % last, -32768, 32767)))
    lines.append("(check-sat)")
    return "\n".join(lines) + "\n"


def solve(text):
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write(text)
        path = handle.name
    try:
        result = subprocess.run(["z3", path], capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(path)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        raise RuntimeError("z3 gave %r %r" % (answer, result.stderr.strip()))
    return answer


def main(argv=None):
    parser = argparse.ArgumentParser(description="checks that no input reaches the acquisition's slope-alone branch")
    parser.add_argument("--window", type=int, default=4, help="carriers before the branch, from any state")
    args = parser.parse_args(argv)

    # From any state, no window of carriers ends in the branch. Shorter chains
    # from the chain start are checked on their own.
    runs = [("any state", args.window, False)] + [("chain start", n, True) for n in range(1, args.window)]
    reached = False
    for where, steps, from_start in runs:
        answer = solve(problem(steps, from_start))
        print("%d carriers from %s: %s" % (steps, where, "reached" if answer == "sat" else "not reached"))
        reached = reached or answer == "sat"
    if reached:
        print("FAIL: the slope-alone branch can be reached")
        return 1
    print("PASS: no input reaches the slope-alone branch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
