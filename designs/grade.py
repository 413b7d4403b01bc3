"""Write the design descriptions of a speed grade, designs/cabac_partition_GRADE.json and
designs/cabac_cluster_GRADE.json, which are committed with this generator.

The grade's period comes from its constraints (constraints/cabac_grade_GRADE.sdc, the one
place where the project writes it). Each description is the 995 MHz one of its level with
that period and the grade's constraints.

    python3 designs/grade.py GRADE OUT_DIR
"""
import json
import re
import sys


def period_ns(grade):
    text = open(f"constraints/cabac_grade_{grade}.sdc").read()
    found = re.findall(r"^set core_period (\d+(?:\.\d+)?)\s*$", text, re.M)
    if len(found) != 1:
        sys.exit(f"grade: constraints/cabac_grade_{grade}.sdc sets core_period {len(found)} times, once expected")
    return float(found[0]) / 1000


def with_period(design, period, sdc):
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period
            clock["target_ns"] = period
    design["flow"]["sdc"] = [sdc]
    return design


def main():
    grade, out_dir = sys.argv[1:3]
    period = period_ns(grade)
    partition = json.load(open("designs/cabac_partition.json"))
    with_period(partition, period, f"constraints/cabac_partition_{grade}.func.sdc")
    cluster = json.load(open("designs/cabac_cluster.json"))
    with_period(cluster, period, f"constraints/cabac_cluster_{grade}.func.sdc")
    for name, design in (("cabac_partition", partition), ("cabac_cluster", cluster)):
        with open(f"{out_dir}/{name}_{grade}.json", "w") as out:
            json.dump(design, out, indent=2)
            out.write("\n")


if __name__ == "__main__":
    main()
