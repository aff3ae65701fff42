#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]

# The kit has models of the RVT cells only. The LVT and SLVT cells behave alike, so each file is
# copied under the other two suffixes.
#
# Flop and latch outputs get 10 ps of delay, while every gate stays at zero delay. A clock tree of
# zero-delay buffers then settles within one time step, so that a flop on a late leaf never samples
# the new output of a flop on an early one.
OUTPUT_DELAY = "#(0.01)"


def flavoured(text, flavour):
    text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
    return re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                  rf"\1buf {OUTPUT_DELAY} (\2, \3);", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_models")
    parser.add_argument("out")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    written = []
    for name in KIT_FILES:
        source = os.path.join(arguments.kit_models, name)
        if not os.path.isfile(source):
            print(f"missing cell models: {source}")
            return 1
        text = open(source).read()
        for flavour in FLAVOURS:
            target = os.path.join(arguments.out, f"{flavour}_{name}")
            with open(target, "w") as stream:
                stream.write(flavoured(text, flavour))
            written.append(target)

    with open(os.path.join(arguments.out, "cells.f"), "w") as stream:
        for target in written:
            stream.write(f"-v {os.path.abspath(target)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
