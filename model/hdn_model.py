#!/usr/bin/env python3
"""Bit-exact reference model of the Songlark-HDN denoiser.

The arithmetic and the model image follow the Songlark-HDN specification,
sections Arithmetic and Model image.
"""

import argparse
import sys

import numpy as np

BINS = 16
TAPS = 27
IMAGE_WORDS = 180
CHANNELS = (1, 4, 4, 1)
FIRST_CHANNEL = (0, 4, 8)
WEIGHT_BASE = (0, 27, 135)
PARAM_BASE = 162
EXP_TABLE = (32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Model:
    """Weights, biases, scales and shifts of the three layers."""

    def __init__(self, weights, bias, scale, shift):
        # weights[L] has shape (outputs, inputs, 27), L = 0, 1, 2
        self.weights = [np.asarray(w, dtype=np.int64) for w in weights]
        self.bias = [int(b) for b in bias]
        self.scale = [int(s) for s in scale]
        self.shift = [int(s) for s in shift]
        for layer, w in enumerate(self.weights):
            assert w.shape == (CHANNELS[layer + 1], CHANNELS[layer], TAPS)
            assert w.min() >= -128 and w.max() <= 127
        assert len(self.bias) == len(self.scale) == len(self.shift) == 9

    def pack(self):
        words = [0] * IMAGE_WORDS

        # weight words
        for t in range(TAPS):
            words[WEIGHT_BASE[0] + t] = pack_bytes(self.weights[0][:, 0, t])
        for i in range(4):
            for t in range(TAPS):
                words[WEIGHT_BASE[1] + TAPS * i + t] = pack_bytes(self.weights[1][:, i, t])
        for t in range(TAPS):
            words[WEIGHT_BASE[2] + t] = pack_bytes(self.weights[2][0, :, t])

        # bias, scale and shift words
        for n in range(9):
            words[PARAM_BASE + 2 * n] = self.bias[n] & 0xFFFFFF
            words[PARAM_BASE + 2 * n + 1] = (self.scale[n] & 0xFFFF) | ((self.shift[n] & 0x1F) << 16)
        return words

    @classmethod
    def unpack(cls, words):
        assert len(words) >= IMAGE_WORDS
        weights = [np.zeros((CHANNELS[layer + 1], CHANNELS[layer], TAPS), dtype=np.int64) for layer in range(3)]
        for t in range(TAPS):
            weights[0][:, 0, t] = unpack_bytes(words[WEIGHT_BASE[0] + t])
        for i in range(4):
            for t in range(TAPS):
                weights[1][:, i, t] = unpack_bytes(words[WEIGHT_BASE[1] + TAPS * i + t])
        for t in range(TAPS):
            weights[2][0, :, t] = unpack_bytes(words[WEIGHT_BASE[2] + t])

        bias = [signed(words[PARAM_BASE + 2 * n], 24) for n in range(9)]
        scale = [words[PARAM_BASE + 2 * n + 1] & 0xFFFF for n in range(9)]
        shift = [(words[PARAM_BASE + 2 * n + 1] >> 16) & 0x1F for n in range(9)]
        return cls(weights, bias, scale, shift)


def pack_bytes(values):
    word = 0
    for j, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * j)
    return word


def unpack_bytes(word):
    return [signed(word >> (8 * j), 8) for j in range(4)]


def convolve(activations, weights):
    """Raw 24-bit sums of one layer, shape (outputs, H, W, 16)."""
    inputs, height, width, bins = activations.shape
    padded = np.zeros((inputs, height + 2, width + 2, bins + 2), dtype=np.int64)
    padded[:, 1:-1, 1:-1, 1:-1] = activations
    sums = np.zeros((weights.shape[0], height, width, bins), dtype=np.int64)
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            for db in (-1, 0, 1):
                t = 9 * (dr + 1) + 3 * (dc + 1) + (db + 1)
                window = padded[:, 1 + dr:1 + dr + height, 1 + dc:1 + dc + width, 1 + db:1 + db + bins]
                sums += np.einsum("oi,ihwb->ohwb", weights[:, :, t], window)
    assert np.abs(sums).max(initial=0) < 1 << 23
    return sums


def requantize(sums, bias, scale, shift, low, high):
    value = sums.astype(object) + bias
    product = value * scale
    half = 1 << (shift - 1) if shift > 0 else 0
    rounded = (product + half) >> shift
    return np.clip(rounded, low, high).astype(np.int64)


def layer_outputs(hist, model):
    """Activations after each layer: (4,H,W,16), (4,H,W,16) and logits (H,W,16)."""
    activations = np.asarray(hist, dtype=np.int64)[np.newaxis]
    results = []
    for layer in range(3):
        sums = convolve(activations, model.weights[layer])
        low, high = (-128, 127) if layer == 2 else (0, 255)
        channels = []
        for o in range(sums.shape[0]):
            n = FIRST_CHANNEL[layer] + o
            channels.append(requantize(sums[o], model.bias[n], model.scale[n], model.shift[n], low, high))
        activations = np.stack(channels)
        results.append(activations)
    results[2] = results[2][0]
    return results


def head(logits):
    """Soft-argmax of 16 signed logits: (depth, confidence)."""
    logits = [int(z) for z in logits]
    peak = max(logits)
    total = 0
    moment = 0
    for b, z in enumerate(logits):
        distance = peak - z
        term = EXP_TABLE[distance % 8] >> (distance // 8)
        total += term
        moment += b * term
    depth = (256 * moment) // total
    confidence = min(255, (1 << 23) // total)
    return depth, confidence


def depth_word(depth, confidence, first, row_end):
    return depth | (confidence << 16) | (int(first) << 24) | (int(row_end) << 25)


def run_frame(hist, words):
    """Depth words of one frame in raster order; hist has shape (H, W, 16)."""
    hist = np.asarray(hist, dtype=np.int64)
    height, width, _ = hist.shape
    logits = layer_outputs(hist, Model.unpack(words))[2]
    output = []
    for r in range(height):
        for c in range(width):
            depth, confidence = head(logits[r, c])
            output.append(depth_word(depth, confidence, r == 0 and c == 0, c == width - 1))
    return output


def pixel_beats(bins):
    """The two 64-bit beats of one pixel."""
    low = sum(int(v) << (8 * i) for i, v in enumerate(bins[:8]))
    high = sum(int(v) << (8 * i) for i, v in enumerate(bins[8:]))
    return low, high


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.extend(int(token, 16) for token in line.split())
    return values


def selftest():
    checks = 0

    def expect(name, got, want):
        nonlocal checks
        if got != want:
            raise AssertionError(f"{name}: got {got}, expected {want}")
        checks += 1

    # head
    far = [-128] * 16
    single = list(far)
    single[5] = 127
    expect("single bin", head(single), (1280, 255))
    expect("flat", head([7] * 16), (1920, 16))
    pair = list(far)
    pair[3] = pair[4] = 20
    expect("two bins", head(pair), (896, 128))
    near = list(far)
    near[0] = 10
    near[1] = 2
    expect("one octave apart", head(near), (85, 170))
    step = list(far)
    step[15] = 0
    step[14] = -1
    expect("one step apart", head(step), (3717, 133))

    # requantize
    expect("round", int(requantize(np.array(100), -20, 3, 2, 0, 255)), 60)
    expect("negative round", int(requantize(np.array(-7), 0, 1, 1, -128, 127)), -3)
    expect("relu", int(requantize(np.array(-7), 0, 1, 1, 0, 255)), 0)
    expect("saturate", int(requantize(np.array(1000), 0, 1, 0, 0, 255)), 255)
    expect("clamp low", int(requantize(np.array(-5000), 100, 2, 3, -128, 127)), -128)
    expect("shift zero", int(requantize(np.array(-3), 0, 5, 0, -128, 127)), -15)
    expect("half up", int(requantize(np.array(-6), 0, 1, 2, -128, 127)), -1)

    # image packing
    weights = [np.zeros((4, 1, 27)), np.zeros((4, 4, 27)), np.zeros((1, 4, 27))]
    weights[0][:, 0, 0] = [1, -1, 2, -2]
    weights[1][:, 2, 5] = [-128, 127, 0, 3]
    weights[2][0, :, 26] = [4, 5, 6, -7]
    bias = [0] * 8 + [-1]
    scale = [1] * 8 + [0xBEEF]
    shift = [0] * 8 + [31]
    words = Model(weights, bias, scale, shift).pack()
    expect("layer 1 word", words[0], 0xFE02FF01)
    expect("layer 2 word", words[27 + 54 + 5], 0x03007F80)
    expect("layer 3 word", words[161], 0xF9060504)
    expect("bias word", words[178], 0xFFFFFF)
    expect("scale word", words[179], 0x1FBEEF)
    again = Model.unpack(words)
    expect("round trip", again.pack(), words)
    expect("bias sign", again.bias[8], -1)

    # convolution taps
    hist = np.zeros((4, 4, 16), dtype=np.int64)
    hist[1, 1, 5] = 10
    weights = np.zeros((4, 1, 27), dtype=np.int64)
    weights[:, 0, :] = np.arange(27) - 13
    sums = convolve(hist[np.newaxis], weights)
    expect("centre tap", int(sums[2, 1, 1, 5]), 0)
    expect("corner tap", int(sums[0, 0, 0, 4]), 130)
    expect("opposite tap", int(sums[1, 2, 2, 6]), -130)
    expect("bin edge", int(sums[0, 1, 1, 15]), 0)
    expect("tap count", int(np.count_nonzero(sums[0])), 26)

    # whole frame flags
    identity = [np.zeros((4, 1, 27)), np.zeros((4, 4, 27)), np.zeros((1, 4, 27))]
    for o in range(4):
        identity[0][o, 0, 13] = 1
        identity[1][o, o, 13] = 1
    identity[2][0, 0, 13] = 1
    model = Model(identity, [0] * 8 + [-128], [1] * 9, [0] * 9)
    frame = np.zeros((4, 5, 16), dtype=np.int64)
    frame[2, 3, 9] = 255
    output = run_frame(frame, model.pack())
    expect("frame length", len(output), 20)
    expect("first flag", output[0], depth_word(1920, 16, 1, 0))
    expect("row end flag", output[4], depth_word(1920, 16, 0, 1))
    expect("peak pixel", output[13], depth_word(2304, 255, 0, 0))
    expect("beats", pixel_beats(list(range(16))), (0x0706050403020100, 0x0F0E0D0C0B0A0908))

    print(f"model selftest: {checks} checks passed")


def main():
    parser = argparse.ArgumentParser(description="Songlark-HDN reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--image", help="model image, 180 hex words")
    parser.add_argument("--hist", help="histogram beats, two hex words per pixel")
    parser.add_argument("--width", type=int)
    parser.add_argument("--height", type=int)
    args = parser.parse_args()

    if args.selftest:
        selftest()
        return 0
    if not (args.image and args.hist and args.width and args.height):
        parser.error("give --selftest, or --image, --hist, --width and --height")

    words = read_hex(args.image)[:IMAGE_WORDS]
    beats = read_hex(args.hist)
    pixels = args.width * args.height
    hist = np.zeros((pixels, BINS), dtype=np.int64)
    for p in range(pixels):
        for half in range(2):
            beat = beats[2 * p + half]
            for i in range(8):
                hist[p, 8 * half + i] = (beat >> (8 * i)) & 0xFF
    for word in run_frame(hist.reshape(args.height, args.width, BINS), words):
        print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
