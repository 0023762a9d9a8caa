"""Markers of the stricter antenna deck, counted by rule from its report database."""
import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument('report', help='report database written by the deck (.lyrdb)')
parser.add_argument('--gds', required=True, help='the layout that the deck read')
arguments = parser.parse_args()

if not os.path.isfile(arguments.report):
    print(f'ANTENNA FAIL: no report {arguments.report}; the deck did not finish')
    sys.exit(1)
try:
    root = ElementTree.parse(arguments.report).getroot()
except ElementTree.ParseError as error:
    print(f'ANTENNA FAIL: cannot read {arguments.report}: {error}')
    sys.exit(1)

categories = root.find('categories')
if categories is None:
    print(f'ANTENNA FAIL: {arguments.report} has no rule list')
    sys.exit(1)
rules = [category.findtext('name') for category in categories.iter('category')]
if not rules:
    print(f'ANTENNA FAIL: {arguments.report} lists no rules, so the deck ran none')
    sys.exit(1)

markers = collections.Counter()
items = root.find('items')
for item in (items if items is not None else []):
    markers[(item.findtext('category') or '?').strip("'")] += 1

print(f'stricter antenna deck on {arguments.gds}: {len(rules)} rules, {sum(markers.values())} markers')
for rule, count in sorted(markers.items()):
    print(f'  {rule}: {count}')
if markers:
    print('ANTENNA FAIL: markers found')
    sys.exit(1)
print('ANTENNA PASS')
