#!/usr/bin/env python3
"""Error proof of the lane arithmetic against the 2**-14 bound."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

import lane_model as model

BOUND = 2.0 ** -14
CHUNK = 1 << 21


def as_float32(words):
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    with np.errstate(invalid="ignore"):
        return words.astype(np.uint32).view(np.float32).astype(np.float64)


def exact(function, argument):
    with np.errstate(all="ignore"):
        if function == model.EXP2:
            return np.exp2(argument)
        if function == model.LOG2:
            return np.log2(argument)
        if function == model.RECIPROCAL:
            return 1.0 / argument
        return 1.0 / np.sqrt(argument)


def error_of(function, operands, results):
    """Relative error, or absolute error for log2, of normal results."""
    got = as_float32(results)
    want = exact(function, as_float32(operands))
    if function == model.LOG2:
        return np.abs(got - want)
    return np.abs(got - want) / np.abs(want)


def exhaustive_job(job):
    function, exponent, sign, start, tables_dir = job
    tables = model.load_tables(tables_dir)
    mantissa = np.arange(start, start + CHUNK, dtype=np.int64)
    operands = (sign << 31) | (exponent << 23) | mantissa
    results = model.lane(function, operands, tables)
    error = error_of(function, operands, results)

    # Keep exp2 results in the normal range, and count normal ones lost to a flush or overflow
    lost = 0
    if function == model.EXP2:
        with np.errstate(all="ignore"):
            want = exact(function, as_float32(operands))
            got = as_float32(results)
            slack = 1.0 + 2.0 * BOUND
            normal = (want >= 2.0 ** -126) & (want < 2.0 ** 128)
            lost = int((normal & (want >= 2.0 ** -126 * slack) & (want < 2.0 ** 128 / slack)
                        & ~((got >= 2.0 ** -126) & np.isfinite(got))).sum())
        error = np.where(normal, error, 0.0)
    worst = int(np.argmax(error))
    return function, float(error[worst]), int(operands[worst]), lost


def range_job(job):
    """Random operands over the whole FP32 range: bound where the result is normal, IEEE rules elsewhere."""
    function, seed, count, tables_dir = job
    tables = model.load_tables(tables_dir)
    generator = np.random.default_rng(seed)
    operands = generator.integers(0, 1 << 32, count, dtype=np.int64)
    results = model.lane(function, operands, tables)

    # Flush denormal inputs the way the lane does
    argument = as_float32(operands)
    exponent = (operands >> 23) & 0xFF
    argument = np.where(exponent == 0, np.copysign(0.0, argument), argument)
    want = exact(function, argument)
    got = as_float32(results)
    smallest = 2.0 ** -126
    largest = 2.0 ** 128
    slack = 1.0 + 2.0 * BOUND

    failures = []
    with np.errstate(all="ignore"):
        nan = np.isnan(want)
        failures.append(nan & ~np.isnan(got))
        failures.append(~nan & np.isnan(got))
        finite = ~nan & np.isfinite(want)
        size = np.abs(want)
        failures.append(~nan & ~finite & (got != want))
        exact_zero = finite & (size == 0)
        failures.append(exact_zero & (got != want))
        must_flush = finite & (size > 0) & (size < smallest / slack)
        failures.append(must_flush & (got != 0))
        must_overflow = finite & (size >= largest * slack)
        failures.append(must_overflow & ~np.isinf(got))
        normal = finite & (size >= smallest * slack) & (size < largest / slack)
        if function == model.LOG2:
            error = np.abs(got - want)
        else:
            error = np.abs(got - want) / np.where(size == 0, 1.0, size)
        failures.append(normal & ~(error <= BOUND))
        signs = finite & (size > 0) & (got != 0) & ~np.isnan(got) & (function != model.LOG2)
        failures.append(signs & (np.signbit(got) != np.signbit(want)))
    bad = np.zeros(count, dtype=bool)
    for failure in failures:
        bad |= failure
    worst = float(np.max(np.where(normal, error, 0.0)))
    first = [(int(operands[i]), int(results[i])) for i in np.flatnonzero(bad)[:3]]
    return function, int(bad.sum()), worst, first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", default=model.TABLE_DIR, help="folder with main.hex and offset.hex")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--random", type=int, default=1 << 22, help="random operands per function")
    parser.add_argument("--exp2-all", action="store_true",
                        help="every exp2 operand that takes the datapath (exponents 1 to 133), not 127 and 128 alone")
    arguments = parser.parse_args()

    # Every fraction at both exponent parities, and both signs for exp2
    jobs = []
    for function in range(4):
        signs = (0, 1) if function == model.EXP2 else (0,)
        exponents = range(1, 134) if function == model.EXP2 and arguments.exp2_all else (127, 128)
        for exponent in exponents:
            for sign in signs:
                for start in range(0, 1 << 23, CHUNK):
                    jobs.append((function, exponent, sign, start, arguments.tables))
    worst = {function: (0.0, 0) for function in range(4)}
    lost = 0
    with multiprocessing.Pool(arguments.processes) as pool:
        for done, (function, error, operand, missing) in enumerate(pool.imap_unordered(exhaustive_job, jobs), 1):
            lost += missing
            if error > worst[function][0]:
                worst[function] = (error, operand)
            if done % 64 == 0 or done == len(jobs):
                print("check: exhaustive %d of %d chunks" % (done, len(jobs)), flush=True)

        failed = lost > 0
        print("check: exp2 exponents %s, normal results lost to a flush or overflow: %d" % (
            "1 to 133" if arguments.exp2_all else "127 and 128", lost))
        print("check: worst error over every fraction (bound 2^-14 = %.3e)" % BOUND)
        for function in range(4):
            error, operand = worst[function]
            kind = "absolute" if function == model.LOG2 else "relative"
            verdict = "ok" if error <= BOUND else "FAIL"
            failed |= error > BOUND
            print("check:   %-10s %s %.4e = 2^%.2f at operand 0x%08x (%.9g)  %s" % (
                model.FUNCTION_NAMES[function], kind, error, np.log2(error), operand,
                as_float32([operand])[0], verdict))

        # Whole range, random operands
        jobs = [(function, 1000 + 10 * function + part, arguments.random // 4, arguments.tables)
                for function in range(4) for part in range(4)]
        misses = {function: 0 for function in range(4)}
        spread = {function: 0.0 for function in range(4)}
        for function, count, error, first in pool.imap_unordered(range_job, jobs):
            misses[function] += count
            spread[function] = max(spread[function], error)
            for operand, result in first:
                print("check:   %s miss: operand 0x%08x gave 0x%08x" % (model.FUNCTION_NAMES[function], operand, result))
    print("check: random operands over the whole range, %d per function" % arguments.random)
    for function in range(4):
        failed |= misses[function] > 0
        print("check:   %-10s misses %d, worst normal error 2^%.2f" % (
            model.FUNCTION_NAMES[function], misses[function], np.log2(max(spread[function], 2.0 ** -60))))

    print("check: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
