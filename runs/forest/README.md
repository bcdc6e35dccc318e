# Forest training

The board forest, a shallow second forest and a nine-feature board forest
that also reads the muon quality code were trained with

```
python3 -m model.train --features 9 --jobs 3
```

with scikit-learn 1.9.1 on three worker processes, in 30 s. The figures
below are copied from `figures.json` in this folder. The two eight-feature
forests came out with the same trees as those trained before the quality
feature existed, so their files gained only the `features` key, and the
vectors of every case in `tests/cases` are unchanged.

## Samples

Muons come from the model's own event generator, and their features are
computed by the model with TRACK_WINDOW 32, JET_CONE 128 and NF 9. The
eight-feature forests see the first eight columns of the same rows. Only
valid muon slots are used.

| Sample | Seed | Events | Muons |
|---|---|---|---|
| Training, b, light and mixed events in turn | 1 | 16,000 | 41,593 (17,508 from b decays) |
| Test, b events | 2 | 8,000 | 17,157 from b decays |
| Test, light events | 102 | 8,000 | 24,387 in light jets |

The generator draws the quality code from 6 to 15 for every real muon and
from 0 to 9 for fakes, which make up about 40% of the muons in light jets.
No b muon of the test sample has a code below 6, and 5,899 of the light-jet
muons do.

## Training and quantization

All three forests are `GradientBoostingClassifier` models with 32 trees and
a learning rate of 0.2. The shallow forest has depth 3 and is padded to
depth 4, so it exercises the padding rule in bank 0. Each threshold is the
floor of the scikit-learn threshold, which is exact for integer features.
The initial log-odds are folded into tree 0. All leaves are multiplied by
one common scale and rounded, with the scale chosen so that the 99.5 %
quantile of |log-odds| on the training sample reaches 511.

| Forest | Features | Leaf scale (counts per unit of log-odds) | Largest leaf | Test scores saturated |
|---|---|---|---|---|
| Board, depth 4 (`forest_default`) | 8 | 107.79 | 109 | 0.48 % |
| Shallow, depth 3 (`forest_shallow`) | 8 | 116.93 | 69 | 0.53 % |
| Quality, depth 4 (`forest_quality`) | 9 | 99.28 | 92 | 0.58 % |

## Tag efficiency

The cut is placed so that at most 1 % of the light-jet muons score above it.
The quantized scores are computed with `model.forest.evaluate`, which is the
bit-exact scorer, with nine features for the quality forest.

```
forest_default: efficiency float 0.5259, quantized 0.5257, loss 0.0002 (limit 0.02), quantized cut 213
forest_shallow: efficiency float 0.5067, quantized 0.5088, loss -0.0020 (limit 0.02), quantized cut 227
forest_quality: efficiency float 0.5306, quantized 0.5277, loss 0.0030 (limit 0.02), quantized cut 195
quality gain at 1% mistag, float: +0.0047 (standard deviation 0.0046 over 200 resamples)
quality gain at 1% mistag, quantized: +0.0020 (standard deviation 0.0047 over 200 resamples)
```

| Forest | Float cut | Float efficiency | Quantized cut | Quantized efficiency | Quantized mistag | Loss |
|---|---|---|---|---|---|---|
| Board, 8 features | 1.975 | 0.5259 | 213 | 0.5257 | 0.996 % | 0.0002 |
| Shallow, 8 features | 1.949 | 0.5067 | 227 | 0.5088 | 0.996 % | −0.0020 |
| Quality, 9 features | 1.960 | 0.5306 | 195 | 0.5277 | 0.988 % | 0.0030 |

Every loss is within the specification's bound of 0.02. The command exits
with an error, and leaves the testbench forests unchanged, when any loss
exceeds the bound.

## Gain from the quality code

| Board forest | Float efficiency | Quantized efficiency |
|---|---|---|
| 8 features | 0.5259 | 0.5257 |
| 9 features | 0.5306 | 0.5277 |
| Gain | +0.0047 | +0.0020 |
| Standard deviation of the gain | 0.0046 | 0.0047 |

The spread comes from 200 resamples of the test muons with replacement,
with both forests scored on the same resampled muons. Both gains lie within
about one standard deviation, so this run does not show that the quality
code raises the tag efficiency at 1 % mistag.

The run also counts the light-jet muons above each quantized cut whose
quality code is below 6, which only fakes have. With eight features that is
5 of 243, and with nine 0 of 241. At this working point the other features
already reject nearly all fakes, and the light-jet muons that remain carry
the same quality codes as real muons, so the quality code has little left
to remove. This gain, and its absence, hold only for the project's
generator. A generator with another quality distribution, or the
experiment's simulation, can give a different result.

## Not covered

The efficiencies say nothing about the experiment's simulation. The RTL
scorer was not part of this run. The top-level testbench builds the scorer
with eight features, so `forest_quality.json` has been scored only by the
model and loaded only into the fake board of the host tool tests.
