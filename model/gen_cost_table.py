#!/usr/bin/env python3
"""Print the case items of cabac_pkg::bin_cost.

Each item holds {mps cost, lps cost} in 1/256 bit for one pStateIdx, from
pLPS = 0.5 * a^pStateIdx with a = (0.01875 / 0.5)^(1/63).
"""
import math

ALPHA = (0.01875 / 0.5) ** (1.0 / 63.0)


def cost(probability):
    return int(math.floor(256.0 * -math.log2(probability) + 0.5))


def main():
    for state in range(64):
        lps = 0.5 * ALPHA ** state
        mps_cost = cost(1.0 - lps)
        lps_cost = cost(lps)
        print(f"      6'd{state}: costs = {{12'd{mps_cost}, 12'd{lps_cost}}};")


if __name__ == "__main__":
    main()
