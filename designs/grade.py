"""Write the design descriptions of a speed grade, designs/cabac_partition_GRADE.json and
designs/cabac_cluster_GRADE.json, which are committed with this generator.

The grade's period comes from its constraints (constraints/cabac_grade_GRADE.sdc, the one
place where the project writes it). The partition's description is the release's with that
period. The cluster's is release 1.1's: the patched copy of the sources that make
eco-source writes, with its file list and bench read from the copy.

    python3 designs/grade.py GRADE ECO_SOURCE_COPY OUT_DIR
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
    grade, copy, out_dir = sys.argv[1:4]
    period = period_ns(grade)
    partition = json.load(open("designs/cabac_partition.json"))
    with_period(partition, period, f"constraints/cabac_partition_{grade}.func.sdc")
    cluster = json.load(open(f"{copy}/designs/cabac_cluster.json"))
    in_copy = lambda path: f"{copy}/{path}"
    cluster["files"] = [in_copy(line.strip()) for line in open(f"{copy}/rtl/cabac_cluster.f") if line.strip()]
    cluster["bench"]["files"] = [in_copy(path) for path in cluster["bench"]["files"]]
    cluster["model"] = in_copy(cluster["model"])
    with_period(cluster, period, f"constraints/cabac_cluster_{grade}.func.sdc")
    for name, design in (("cabac_partition", partition), ("cabac_cluster", cluster)):
        with open(f"{out_dir}/{name}_{grade}.json", "w") as out:
            json.dump(design, out, indent=2)
            out.write("\n")


if __name__ == "__main__":
    main()
