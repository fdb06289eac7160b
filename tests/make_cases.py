# Case list for the testbench

import json
import os

def seg(blocks, passes, seg, samples, pols, threshold=0, gain=(16384, 0), template=0,
        delivered=True, reset_before=False, tag=0, played=0):
    spec = {"blocks": blocks, "passes": passes, "threshold": threshold, "gain_i": gain[0], "gain_q": gain[1],
            "seg": seg, "template": template, "delivered": delivered, "reset_before": reset_before, "tag": tag,
            "samples": samples, "pols": pols}

    # Play only the first samples, so that the next start drops the segment
    if played:
        spec["played"] = played
    return spec

def paths(p, noise, seed):
    return {"kind": "paths", "paths": p, "noise": noise, "seed": seed}

def rnd(seed):
    return {"kind": "random", "seed": seed}

def const_pol(v):
    return {"kind": "const", "value": v}

# tag bits, read by the testbench
BACK, IDLE, CUT, GAP, TRIAL = 0, 1, 2, 3, 4
LATE_POLS, CONFIG_EARLY, NEXT_TEMPLATE, SLOW_POLS, NO_CONFIG = 8, 16, 32, 64, 128

channel = {"kind": "paths", "paths": [[12, 1600, -800], [20, 960, -480], [27, 400, 560], [33, -640, 480],
                                      [45, -640, 960], [61, -320, 240], [99, 480, 480], [130, 160, 160],
                                      [150, 2047, -2048], [201, -1200, 300], [206, -240, -80]]}
cases = {}

cases["workload"] = {
    "templates": [channel],
    "segments": [
        seg(8, 16, 0, paths([[20, 60, -30], [27, 25, 35], [61, -20, 15], [130, 10, 10], [206, -15, -5]], 24, 101),
            rnd(102), gain=(1024, 0)),
        seg(8, 16, 1, paths([[20, 55, 20], [33, -40, 30], [61, 25, 25], [206, 12, -18]], 30, 111),
            rnd(112), gain=(1000, -200)),
        seg(8, 16, 2, paths([[27, -50, 45], [61, 30, -60], [99, 20, 20]], 30, 121),
            rnd(122), gain=(960, 300)),
    ]}

pair_samples = paths([[12, 100, -50], [45, -40, 60], [99, 30, 30], [201, -70, 20]], 20, 201)
cases["pass_pair"] = {
    "templates": [channel],
    "segments": [
        seg(1, 0, 0, pair_samples, rnd(202), gain=(1024, 0)),
        seg(1, 16, 1, pair_samples, {"kind": "same_as", "segment": 0}, gain=(1024, 0)),
    ]}

cases["back_to_back"] = {
    "templates": [channel],
    "segments": [
        seg(1, 16, 0, paths([[12, 100, -50], [45, -40, 60], [99, 30, 30]], 20, 31), rnd(32), gain=(1024, 0)),
        seg(2, 5, 1, paths([[45, -40, 60], [150, 50, -50]], 15, 41), rnd(42), gain=(1000, 150), tag=CONFIG_EARLY),
        seg(1, 16, 2, paths([[12, 100, -50], [99, 30, 30], [201, -75, 19]], 20, 51), rnd(52), threshold=20000,
            gain=(1024, 0)),
        seg(2, 0, 3, rnd(61), const_pol(1), gain=(32767, -32768)),
        seg(1, 31, 0, paths([[150, -60, 70], [206, 40, 40]], 40, 71), rnd(72), threshold=1000,
            gain=(-2000, 3000), tag=CONFIG_EARLY),
        # Every pass at tap 150 (template Q = -2048) moves a_i by one when bit 3 of GAIN_Q changes.
        # Segments 5 and 9 take the third descriptor.
        seg(1, 6, 1, paths([[150, 90, -70], [12, -30, 40]], 20, 73), rnd(74), gain=(700, 200)),
        # Segment 7 is cut short while segment 6 replays from the other buffer side, after all its
        # polarities have come. Segment 6's one correction at tap 150 leaves residue 6, so the first search
        # of segment 8 must not skip tap 238 (tile 7, lane 1).
        seg(1, 1, 2, paths([[150, 100, -60]], 20, 75), rnd(76), gain=(1024, 0)),
        seg(1, 16, 3, rnd(77), rnd(78), delivered=False),
        seg(1, 1, 0, paths([[238, 90, 80], [150, -40, 30]], 20, 79), rnd(80), gain=(1024, 0), tag=CUT),
        seg(1, 6, 1, paths([[150, -80, 90], [201, 40, 40]], 20, 83), rnd(84), gain=(-650, 308)),
    ]}

cases["saturation"] = {
    "templates": [{"kind": "paths", "paths": [[0, -2048, -2048], [77, -2048, -2048]]}],
    "segments": [
        seg(8, 2, 0, {"kind": "const", "i": -128, "q": -128}, const_pol(1), gain=(-32768, -32768)),
        seg(1, 3, 1, paths([[77, 100, 60], [3, 20, 20]], 5, 81), rnd(82), gain=(-32768, 32767)),
    ]}

tie_template = {"kind": "paths", "paths": [[0, 5, -3], [5, 62, -62], [31, 300, 200], [95, 800, -600], [100, 98, -98],
                                           [130, 64, 64], [132, -100, 28], [182, 100, 100], [223, -500, 400]]}
cases["ties"] = {
    "templates": [tie_template],
    "segments": [
        seg(1, 4, 0, paths([[5, 62, -62], [130, 64, 64], [132, -100, 28]], 0, 1), rnd(91)),
        seg(1, 3, 1, paths([[100, 98, -98], [182, 100, 100]], 0, 1), rnd(92)),
        seg(1, 3, 2, {"kind": "const", "i": 5, "q": -3}, const_pol(0)),
        # Every path sits on the last entry of its tile (taps 31, 95 and 223), which a search reads last
        seg(1, 3, 3, paths([[95, 90, -70], [223, -60, 50], [31, 40, 30]], 0, 1), rnd(93), gain=(1024, 0)),
    ]}

cases["overflow"] = {
    "templates": [channel],
    "segments": [
        seg(1, 16, 0, paths([[12, 100, -50], [45, -40, 60]], 20, 301), rnd(302), gain=(1024, 0)),
        seg(1, 16, 1, paths([[27, 50, 40], [99, 30, 30]], 20, 311), rnd(312), gain=(1024, 0)),
        seg(1, 3, 2, paths([[12, 90, -40], [150, 50, -50], [201, -70, 20]], 20, 321), rnd(322), threshold=5000,
            gain=(1100, -90)),
        seg(1, 7, 3, rnd(331), rnd(332), threshold=100, gain=(-500, 700), delivered=False),
        seg(1, 16, 0, paths([[33, -40, 30], [61, 25, 25]], 20, 341), rnd(342), gain=(1024, 0),
            tag=IDLE | LATE_POLS),
        seg(1, 16, 1, paths([[20, 55, 20], [130, 10, 10]], 20, 351), rnd(352), gain=(990, 60)),
        seg(1, 9, 2, rnd(361), rnd(362), gain=(700, 700), delivered=False),
        seg(1, 11, 3, rnd(371), rnd(372), gain=(-700, 700), delivered=False, tag=IDLE | SLOW_POLS),
        seg(1, 16, 0, paths([[45, -40, 60], [206, -15, -5]], 20, 381), rnd(382), gain=(1024, 0), tag=CUT),
        # Segment 8's result is held until segment 10 reaches its second block. Segment 9 then still holds
        # the other buffer side, so segment 10 is dropped there after taking all its first block's polarities.
        seg(1, 16, 1, paths([[27, 50, 40], [150, 50, -50]], 20, 391), rnd(392), gain=(990, 60)),
        seg(2, 16, 2, rnd(393), rnd(394), gain=(700, -700), delivered=False),
        seg(1, 16, 3, paths([[12, 100, -50], [201, -70, 20]], 20, 395), rnd(396), gain=(1024, 0)),
    ]}

cases["core_reset"] = {
    "templates": [channel, rnd(5)],
    "segments": [
        seg(1, 16, 0, paths([[12, 100, -50], [45, -40, 60]], 20, 401), rnd(402), gain=(1024, 0)),
        seg(3, 16, 1, paths([[27, 50, 40], [99, 30, 30]], 20, 411), rnd(412), gain=(1024, 0), delivered=False,
            tag=SLOW_POLS),
        seg(1, 16, 2, paths([[12, 100, -50], [150, 50, -50]], 20, 421), rnd(422), gain=(20, -12), template=1,
            reset_before=True),
    ]}

trials = [seg(1, 16, 1 + index % 3, rnd(500 + index), rnd(600 + index), delivered=False, tag=TRIAL | NO_CONFIG)
          for index in range(24)]
cases["axi"] = {
    "templates": [channel],
    "segments": trials + [
        seg(2, 5, 0, paths([[12, 100, -50], [45, -40, 60], [201, -75, 19]], 20, 431), rnd(432), threshold=300,
            gain=(1010, -40), tag=TRIAL),
    ]}

# The bench loads template 2 as a short load of its first 64 taps over template 1, and template 3 as a
# load of 306 taps that wraps over its first 50
short_load_taps = 64
template_1 = [[12, -1600, 800], [45, 640, 960], [99, 0, 480], [150, 800, 800]]
template_2 = [[12, 700, -900], [45, -500, 300]] + [path for path in template_1 if path[0] >= short_load_taps]
cases["template"] = {
    "templates": [{"kind": "paths", "paths": [[12, 1600, -800], [45, -640, 960], [99, 480, 480]]},
                  {"kind": "paths", "paths": template_1},
                  {"kind": "paths", "paths": template_2},
                  {"kind": "paths", "paths": [[12, 1200, 400], [45, -900, 300], [99, 300, -300], [150, -500, -700]]}],
    "segments": [
        seg(1, 16, 0, paths([[12, 100, -50], [45, -40, 60], [99, 30, 30]], 20, 451), rnd(452), gain=(1024, 0)),
        seg(1, 16, 1, paths([[12, 100, -50], [45, -40, 60], [150, 50, 50]], 20, 461), rnd(462), gain=(1024, 0),
            tag=NEXT_TEMPLATE),
        seg(1, 16, 2, paths([[12, -100, 50], [45, 40, 60], [150, 50, 50]], 20, 471), rnd(472), gain=(1024, 0),
            template=1, tag=NEXT_TEMPLATE),
        seg(1, 16, 3, paths([[12, 90, 60], [45, -70, 40], [150, -60, 50]], 20, 481), rnd(482), gain=(1024, 0),
            template=2, tag=NEXT_TEMPLATE),
        seg(1, 16, 0, paths([[12, -80, -60], [45, 50, -70], [150, 60, 40]], 20, 491), rnd(492), gain=(1024, 0),
            template=3),
        # The bench loads template 0 again with its first tap on the last edge before this segment's
        # cancellation is due, so the segment must be cancelled with it
        seg(1, 16, 1, paths([[12, 70, -90], [45, -60, -50], [99, 40, 30]], 20, 493), rnd(494), gain=(1024, 0),
            template=0),
    ]}

# Segments 1 and 2 hold both buffer sides while segment 0's result is held, so segments 3 to 7 are
# dropped at their first sample. Their polarities are still offered in full, and segment 8 starts once
# the first three results are out.
cases["realign_stall"] = {
    "templates": [channel],
    "segments": [
        seg(1, 16, 0, paths([[12, 100, -50], [45, -40, 60], [99, 30, 30]], 20, 701), rnd(702), gain=(1024, 0)),
        seg(1, 5, 1, paths([[27, 50, 40], [150, 50, -50]], 20, 711), rnd(712), gain=(990, 60)),
        seg(1, 16, 2, paths([[20, 55, 20], [201, -70, 20]], 20, 721), rnd(722), gain=(1024, 0)),
    ] + [seg(1, 16, (3 + index) % 4, rnd(731 + 2 * index), rnd(732 + 2 * index), gain=(1024, 0), delivered=False)
         for index in range(5)] + [
        seg(1, 16, 0, paths([[12, 90, -40], [45, -40, 60], [206, -15, -5]], 20, 781), rnd(782), gain=(1024, 0),
            tag=IDLE),
    ]}

# Four segments cut short at their start by the next one, then a full one. Every polarity is held back
# until just after the full segment's start. Ahead of them, 132 segments of 1 to 9 samples, each with
# the polarities of its samples alone, take the start count past 128.
# After them come two cut segments of eight blocks and a full one, whose polarities are not held back.
early_cuts = [seg(1, 16, index % 4, rnd(1000 + index), rnd(1200 + index), gain=(1024, 0), delivered=False,
                  tag=SLOW_POLS | (LATE_POLS if index == 0 else NO_CONFIG), played=1 + index % 9)
              for index in range(132)]
cases["realign_late"] = {
    "templates": [channel],
    "segments": early_cuts + [
        seg(1, 16, 0, rnd(801), rnd(802), gain=(1024, 0), delivered=False, tag=NO_CONFIG, played=2),
        seg(1, 16, 1, rnd(803), rnd(804), gain=(1024, 0), delivered=False, tag=NO_CONFIG, played=40),
        seg(1, 16, 2, rnd(805), rnd(806), gain=(1024, 0), delivered=False, tag=NO_CONFIG, played=17),
        seg(1, 16, 3, rnd(807), rnd(808), gain=(1024, 0), delivered=False, tag=NO_CONFIG, played=5),
        seg(1, 16, 0, paths([[12, 100, -50], [45, -40, 60], [150, 50, -50], [201, -70, 20]], 20, 811), rnd(812),
            gain=(1024, 0), tag=NO_CONFIG),
        # Two segments of eight blocks cut after 13 and 7 samples, each by the next one's start, then a full
        # one with the same settings. Both cut groups are offered in full ahead of the full segment's.
        seg(8, 4, 1, rnd(821), rnd(822), gain=(1024, 0), delivered=False, played=13),
        seg(8, 4, 2, rnd(823), rnd(824), gain=(1024, 0), delivered=False, tag=NO_CONFIG, played=7),
        seg(8, 4, 3, paths([[12, 100, -50], [45, -40, 60], [150, 50, -50]], 20, 825), rnd(826), gain=(1024, 0),
            tag=NO_CONFIG),
    ]}

# Template 1 is sent as a load of 255 taps at power-up and template 2 as a load of 10 taps after the core
# reset. Neither completes the template, so each segment's cancellation waits for the full load that
# the bench sends later, of templates 0 and 3.
cases["template_reset"] = {
    "templates": [{"kind": "paths", "paths": [[3, 900, -700], [12, 1600, -800], [45, -640, 960], [150, 800, 800]]},
                  {"kind": "paths", "paths": [[3, -1200, 300], [12, -500, -900], [45, 700, 200], [150, -300, 600]]},
                  {"kind": "paths", "paths": [[5, 1500, 500], [7, -800, 900]]},
                  {"kind": "paths", "paths": [[5, -700, -1100], [12, 1000, 700], [99, -900, 400], [201, 600, -1300]]}],
    "segments": [
        seg(1, 16, 0, paths([[3, 90, -60], [12, 100, -50], [45, -40, 60], [150, 50, 50]], 20, 901), rnd(902),
            gain=(1024, 0)),
        seg(1, 16, 1, paths([[5, -80, 70], [12, 60, 90], [99, 40, -40], [201, -70, 20]], 20, 911), rnd(912),
            gain=(1024, 0), template=3, reset_before=True, tag=TRIAL),
    ]}

lines = ["{", '  "_generator": "written by tests/make_cases.py; edit that script, not this file",']
for number, (name, case) in enumerate(cases.items()):
    lines.append(f'  "{name}": {{')
    lines.append('    "templates": [')
    lines.append(",\n".join("      " + json.dumps(t) for t in case["templates"]))
    lines.append('    ],')
    lines.append('    "segments": [')
    lines.append(",\n".join("      " + json.dumps(s) for s in case["segments"]))
    lines.append('    ]')
    lines.append("  }" + ("," if number < len(cases) - 1 else ""))
lines.append("}")
text = "\n".join(lines) + "\n"
json.loads(text)
target = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "cases.json")
open(target, "w").write(text)
print(f"wrote {target}: {len(cases)} cases")
