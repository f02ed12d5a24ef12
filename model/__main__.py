import argparse
import sys

from .vectors import write_vectors


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write one test case as $readmemh files")
    vectors.add_argument("outdir")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--data-strips", type=int, default=24)
    vectors.add_argument("--parity-strips", type=int, default=8)
    arguments = parser.parse_args(argv)

    command = f"python3 -m model vectors {arguments.outdir} --seed {arguments.seed}"
    if (arguments.data_strips, arguments.parity_strips) != (24, 8):
        command += f" --data-strips {arguments.data_strips} --parity-strips {arguments.parity_strips}"
    names = write_vectors(arguments.outdir, arguments.seed, arguments.data_strips, arguments.parity_strips, command)
    for name in names:
        print(f"{arguments.outdir}/{name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
