#!/usr/bin/env python3
"""Cycles per lookup of one slice for each product, checked against its rates."""

import argparse
import sys

import make_cases
from slice_timing import (bank_order_matching, maximum_matching, run_slice, write_bursts,
                          writes_in_turn)

PRODUCTS = [("24-port", 4, 3.0, 6.0), ("8-port", 2, 5.75, 11.5)]

# refresh(16) of the capacity runs, one word per two TDATA frames of three 40 ns ring beats
REFRESH_WORDS = 16
REFRESH_FIRST = 45
REFRESH_SPACING = 30
WINDOW = 3000

ARBITERS = [("maximum", maximum_matching, False), ("RTL", bank_order_matching, True)]


def product(text):
    name, engines, ipv4, ipv6 = text.split(":")
    return name, int(engines), float(ipv4), float(ipv6)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--product", type=product, action="append",
                        help="NAME:ENGINES:IPV4_LIMIT:IPV6_LIMIT, in place of the two products")
    products = parser.parse_args().product or PRODUCTS

    traffic = []
    for name, family in (("v4cap", 4), ("v6cap", 6)):
        case = make_cases.CASE_BUILDERS[name]()
        refreshed = sorted(case.version(1).words)[:REFRESH_WORDS]
        banks = [pointer >> 9 for pointer in refreshed]
        traffic.append((name, family, case.walks(0), banks))

    print("slice rates: cycles per lookup per slice, steady state")
    print(f"  {'product':<9}{'engines':>8}  {'traffic':<8}{'reads':>6}  {'arbiter':<9}"
          f"{'none':>6}{'refresh':>9}{'every 30':>10}{'limit':>7}{'grants':>8}{'wait':>6}  result")
    misses = 0
    for name, engines, ipv4_limit, ipv6_limit in products:
        for case_name, family, walks, banks in traffic:
            limit = ipv4_limit if family == 4 else ipv6_limit
            refresh = write_bursts(banks, REFRESH_FIRST, REFRESH_SPACING, WINDOW)
            for arbiter_name, arbiter, rtl_rules in ARBITERS:
                runs = [run_slice(walks, arbiter, engines=engines, writes=writes,
                                  rtl_rules=rtl_rules)
                        for writes in (None, refresh, writes_in_turn(REFRESH_SPACING))]
                rates = [run.steady_cycles_per_lookup for run in runs]
                missed = any(rate > limit for rate in rates)
                misses += missed
                print(f"  {name:<9}{engines:>8}  {case_name:<8}{len(walks[0]):>6}  "
                      f"{arbiter_name:<9}{rates[0]:>6.2f}{rates[1]:>9.2f}{rates[2]:>10.2f}"
                      f"{limit:>7.2f}{runs[0].grants_per_cycle:>8.2f}"
                      f"{runs[0].mean_wait_per_read:>6.2f}  {'MISS' if missed else 'meets'}")

    if misses:
        print(f"MODEL RATES FAIL ({misses} rows over their limit)")
        return 1
    print("MODEL RATES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
