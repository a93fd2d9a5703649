#!/usr/bin/env python3
"""Draws the static drop of one rail from the IR check's voltage file as a small PNG.

Each pixel is one square micron and shows the largest drop of the supply pins in it, from dark blue at
no drop through green and yellow to red at the limit and above. A macro reports one pin, so a square
without a pin takes the worst drop within 2 um, and one farther from every pin stays white.
"""
import argparse
import csv
import struct
import sys
import zlib

import numpy

SCALE = 3

def ramp(fraction):
    stops = numpy.array([[0.05, 0.1, 0.45], [0.0, 0.55, 0.75], [0.2, 0.75, 0.2],
                         [0.95, 0.85, 0.1], [0.85, 0.1, 0.1]])
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight) * 255

def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b''.join(b'\x00' + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('voltage_csv')
    parser.add_argument('png')
    parser.add_argument('--rail-volts', type=float, required=True, help='0.7 for VDD, 0 for VSS')
    parser.add_argument('--supply-volts', type=float, default=0.7)
    parser.add_argument('--limit-mv', type=float, default=21.0)
    args = parser.parse_args()

    points = []
    with open(args.voltage_csv) as source:
        for row in csv.DictReader(source):
            drop = abs(args.rail_volts - float(row['Voltage'])) * 1000
            points.append((float(row['X location']), float(row['Y location']), drop))
    if not points:
        sys.exit('drop_map: no pins in ' + args.voltage_csv)

    width = int(max(x for x, _, _ in points)) + 3
    height = int(max(y for _, y, _ in points)) + 3
    worst = numpy.full((height, width), -1.0)
    for x, y, drop in points:
        column, row = int(x), height - 1 - int(y)
        worst[row, column] = max(worst[row, column], drop)

    grown = worst.copy()
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            shifted = numpy.roll(numpy.roll(worst, dy, axis=0), dx, axis=1)
            grown = numpy.where(worst < 0, numpy.maximum(grown, shifted), grown)
    worst = grown

    pixels = numpy.full((height, width, 3), 255.0)
    filled = worst >= 0
    pixels[filled] = ramp(worst[filled] / args.limit_mv)
    pixels = pixels.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(args.png, pixels)
    peak = max(drop for _, _, drop in points)
    print('%s: worst %.1f mV, %.2f%% of %.2f V' % (args.png, peak, peak / args.supply_volts / 10,
                                                  args.supply_volts))

if __name__ == '__main__':
    main()
