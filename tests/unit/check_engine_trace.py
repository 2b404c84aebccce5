#!/usr/bin/env python3
# Engine bench trace against the reference model

import collections
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import qrd_model  # noqa: E402


def unpack_samples(value):
    samples = []
    for n in range(qrd_model.SAMPLES):
        field = (value >> (24 * n)) & 0xFFFFFF
        samples.append((qrd_model.sign_extend(field, 12), qrd_model.sign_extend(field >> 12, 12)))
    return samples


def main(argv):
    if len(argv) != 2:
        print("usage: check_engine_trace.py TRACE")
        return 2
    path = pathlib.Path(argv[1])
    if not path.is_file():
        print(f"check: no trace {path}")
        return 1

    jobs = collections.defaultdict(collections.deque)
    words = {}
    passed = 0
    failed = 0
    print(f"check: replaying {path} in the model")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "job":
            context, init, k = int(fields[1]), int(fields[2]), int(fields[3])
            jobs[context].append((init, k, unpack_samples(int(fields[4], 16))))
        elif len(fields) == 2 + qrd_model.CONTEXT_WORDS and fields[0] == "done":
            context = int(fields[1])
            if not jobs[context]:
                print(f"check: line {number}: done for context {context} without a job")
                return 1
            init, k, samples = jobs[context].popleft()
            if init:
                words[context] = qrd_model.init_words()
            elif context not in words:
                print(f"check: line {number}: update of context {context} before its init")
                return 1
            else:
                words[context] = qrd_model.update_words(words[context], samples, k)
            seen = [int(word, 16) for word in fields[2:]]
            wrong = [n for n in range(qrd_model.CONTEXT_WORDS) if seen[n] != words[context][n]]
            if wrong:
                failed += 1
                if failed <= 10:
                    n = wrong[0]
                    print(f"check: context {context} job on line {number}: {len(wrong)} words differ,"
                          f" word {n} is {seen[n]:08x}, model {words[context][n]:08x}")
            else:
                passed += 1
        else:
            print(f"check: line {number} not understood: {line[:60]}")
            return 1

    left = sum(len(queue) for queue in jobs.values())
    if left:
        print(f"check: {left} jobs never finished")
        failed += left
    if passed + failed == 0:
        print("check: the trace holds no finished job")
        return 1
    print(f"check: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
