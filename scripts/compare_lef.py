import argparse
import sys


# LEF
def read_macro(path, name):
    macro = None
    pin = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(';', ' ').split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'MACRO':
                macro = {'class': '', 'origin': '', 'size': '', 'pins': [], 'shapes': {}, 'kinds': {}} \
                    if words[1] == name else None
                current = words[1]
                continue
            if macro is None:
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == current:
                return macro
            if words[0] == 'PIN':
                pin = words[1]
                macro['pins'].append(pin)
                macro['shapes'][pin] = []
                macro['kinds'][pin] = []
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is None and words[0] in ('CLASS', 'ORIGIN', 'SIZE'):
                macro[words[0].lower()] = ' '.join(words[1:])
            elif pin is not None and words[0] in ('DIRECTION', 'USE'):
                macro['kinds'][pin].append(' '.join(words))
            elif pin is not None and words[0] == 'LAYER':
                layer = words[1]
            elif pin is not None and words[0] == 'RECT':
                numbers = tuple(round(float(word), 4) for word in words[1:5])
                macro['shapes'][pin].append((layer, numbers))
    raise ValueError(f'{path} has no complete MACRO {name}')


def main():
    parser = argparse.ArgumentParser(description='Compares the outline and pins of two abstracts of one block.')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--macro', required=True)
    parser.add_argument('--name', default='lef_compare')
    arguments = parser.parse_args()

    def fail(message):
        print(f'CHECK {arguments.name} FAIL {message}')
        return 1

    try:
        before = read_macro(arguments.before, arguments.macro)
        after = read_macro(arguments.after, arguments.macro)
    except (OSError, ValueError, IndexError) as error:
        return fail(f'cannot read the abstracts: {error}')
    if not before['pins']:
        return fail(f'{arguments.before} gives {arguments.macro} no pin')

    differences = []
    for field in ('class', 'origin', 'size'):
        if before[field] != after[field]:
            differences.append(f'{field.upper()} {before[field]} became {after[field]}')
    if before['pins'] != after['pins']:
        gone = [pin for pin in before['pins'] if pin not in after['pins']]
        new = [pin for pin in after['pins'] if pin not in before['pins']]
        if gone or new:
            differences.append(f'{len(gone)} pins gone (such as {gone[:1]}), {len(new)} new (such as {new[:1]})')
        else:
            first = next(index for index, (a, b) in enumerate(zip(before['pins'], after['pins'])) if a != b)
            differences.append(f'pin order differs from position {first} ({before["pins"][first]})')
    moved = [pin for pin in before['pins'] if pin in after['shapes'] and
             (sorted(before['shapes'][pin]) != sorted(after['shapes'][pin])
              or before['kinds'][pin] != after['kinds'][pin])]
    if moved:
        differences.append(f'{len(moved)} pins changed shape, layer or direction, such as {moved[0]}')
    if differences:
        return fail('; '.join(differences))
    shapes = sum(len(shapes) for shapes in before['shapes'].values())
    print(f'CHECK {arguments.name} PASS {arguments.macro}: SIZE {before["size"]}, {len(before["pins"])} pins '
          f'in the same order with the same {shapes} shapes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
