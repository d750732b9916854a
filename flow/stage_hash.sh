#!/bin/sh
# Prints the hash of the sources that a stage of make signoff reads, for
# its stamp in build/stamps (Makefile, target signoff).
#
#   sh flow/stage_hash.sh STAGE
#
# The hash covers the tracked files and their uncommitted changes, less:
# - doc/, runs/ and README.md, which no stage reads;
# - for a flow stage: the files that only the checks read (CHECK_ONLY), and
#   the files that a later flow stage reads first (STAGE_FILES_<stage>, with
#   '_' for '-', of each stage after it in SIGNOFF_STAGES).
# A check, or a stage named in FULL_HASH_STAGES, leaves out only the first.
# Each stage's hash thus covers every file that an earlier stage's covers,
# so a change that redoes a stage redoes the stages after it too.
# SIGNOFF_STAGES, CHECK_ONLY, FULL_HASH_STAGES and STAGE_FILES_* come from
# the environment (the Makefile exports them).
set -eu
stage=${1:?stage}
excluded="doc runs README.md"
case " $SIGNOFF_STAGES " in
  *" $stage "*)
    after=0
    for s in $SIGNOFF_STAGES; do
      if [ $after = 1 ]; then
        var=STAGE_FILES_$(echo "$s" | tr '-' '_')
        excluded="$excluded $(printenv "$var" || true)"
      fi
      [ "$s" = "$stage" ] && after=1
    done
    case " ${FULL_HASH_STAGES:-} " in
      *" $stage "*) ;;
      *) excluded="$excluded $CHECK_ONLY" ;;
    esac
    ;;
esac
set -- .
for f in $excluded; do
  # A name that matches no tracked file would leave nothing out unnoticed.
  if [ -z "$(git ls-files -- "$f" | head -1)" ]; then
    echo "stage_hash: $f names no tracked file" >&2
    exit 1
  fi
  set -- "$@" ":!$f"
done
{ git ls-files -s -- "$@"; git diff HEAD -- "$@"; } | sha256sum | cut -c1-16
