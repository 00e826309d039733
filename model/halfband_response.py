#!/usr/bin/env python3
"""Rejection of the 15 kHz half-band decimator for a given bandwidth part."""

import argparse
import math

from bfc_model import HALFBAND

INPUT_RATE_MHZ = 122.88
OUTPUT_RATE_MHZ = INPUT_RATE_MHZ / 2


def gain_db(frequency_mhz):
    omega = 2 * math.pi * frequency_mhz / INPUT_RATE_MHZ
    real = sum(h * math.cos(omega * n) for n, h in enumerate(HALFBAND))
    imag = sum(h * math.sin(omega * n) for n, h in enumerate(HALFBAND))
    magnitude = math.hypot(real, imag) / sum(HALFBAND)
    return 20 * math.log10(max(magnitude, 1e-12))


def response(bandwidth_mhz, points=2000):
    """Worst passband droop and worst rejection of what aliases onto the bandwidth part."""
    edge = bandwidth_mhz / 2
    passband = [gain_db(edge * i / points) for i in range(points + 1)]
    stop_start = OUTPUT_RATE_MHZ - edge
    stopband = [gain_db(stop_start + (INPUT_RATE_MHZ / 2 - stop_start) * i / points) for i in range(points + 1)]
    return min(passband), -max(stopband)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bandwidths", nargs="*", type=float, default=[20.0, 30.0, 39.0, 40.0, 48.6])
    arguments = parser.parse_args()
    print("bandwidth_mhz  passband_droop_db  rejection_db")
    for bandwidth in arguments.bandwidths:
        droop, rejection = response(bandwidth)
        print("%13.1f  %17.2f  %12.1f" % (bandwidth, droop, rejection))


if __name__ == "__main__":
    main()
