#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(['git', *words], capture_output=True, text=True, check=True).stdout.rstrip()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as source:
        for chunk in iter(lambda: source.read(1 << 20), b''):
            hasher.update(chunk)
    return hasher.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds).strftime('%Y-%m-%d %H:%M:%S')


def main():
    parser = argparse.ArgumentParser(description='Manifest of the hand-off views.')
    parser.add_argument('folder', help='hand-off folder')
    parser.add_argument('database', help='final database that the views were written from')
    parser.add_argument('views', nargs='+', help='file names of the views in the folder')
    parser.add_argument('--run', default='', help='name of the run, as the run table gives it')
    parser.add_argument('--output', default='MANIFEST.txt', help='file name of the manifest in the folder')
    args = parser.parse_args()

    failed = []
    try:
        commit = git('rev-parse', 'HEAD')
        changes = git('status', '--porcelain', '--untracked-files=no')
    except (OSError, subprocess.CalledProcessError) as error:
        print(f'FAIL  commit  the commit could not be read: {error}')
        return 1
    if not os.path.isfile(args.database):
        failed.append(f'database  {args.database} does not exist')

    rows = []
    for name in args.views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failed.append(f'view  {path} is missing or empty')
            continue
        rows.append((name, os.path.getsize(path), stamp(os.path.getmtime(path)), digest(path)))
        print(f'pass  view/{name}  {rows[-1][1]} bytes')

    for line in failed:
        print(f'FAIL  {line}')
    if failed:
        print(f'manifest: {len(failed)} failed, none written')
        return 1

    width = max(len(row[0]) for row in rows)
    lines = [
        f'commit    {commit}' + (' with uncommitted changes' if changes else ''),
        f'run       {args.run if args.run else "not named"}',
        f'database  {args.database}, written {stamp(os.path.getmtime(args.database))}',
        f'manifest  written {stamp(datetime.datetime.now().timestamp())}',
        '',
        f'{"view":<{width}}  {"bytes":>11}  {"written":<19}  sha256',
        *[f'{name:<{width}}  {size:11d}  {written}  {sha}' for name, size, written, sha in rows],
    ]
    if changes:
        lines += ['', 'uncommitted changes to tracked files:', *changes.splitlines()]
    output = os.path.join(args.folder, args.output)
    with open(output, 'w') as manifest:
        manifest.write('\n'.join(lines) + '\n')
    print(f'manifest: {len(rows)} views, written to {output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
