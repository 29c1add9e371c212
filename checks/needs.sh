#!/bin/sh
# checks/needs.sh NEED..
# NEED is a program on PATH, or INTERPRETER:MODULE for a Python module that
# INTERPRETER must import. As root, missing Debian packages are installed with
# apt-get, as .ci/run does; whatever is still missing then fails its line.
set -u

# Debian package of a need, none for the machine's own tools
package() {
  case $1 in
    *:*)
      module=${1##*:}
      case ${module%%.*} in
        matplotlib|numpy) echo "python3-${module%%.*}" ;;
      esac
      ;;
    python3) echo python3 ;;
    tclsh) echo tcl ;;
  esac
}

found() {
  case $1 in
    *:*) "${1%:*}" -c "import ${1##*:}" >/dev/null 2>&1 ;;
    *) command -v "$1" >/dev/null 2>&1 ;;
  esac
}

# the interpreter as the step runs it, for the message
interpreter() {
  if command -v "$1" >/dev/null 2>&1; then
    "$1" -c 'import sys; print(f"{sys.executable} ({sys.version.split()[0]})")' 2>/dev/null || echo "$1"
  else
    echo "$1 (not found or not executable)"
  fi
}

# missing packages
packages=""
for need in "$@"; do
  found "$need" && continue
  for name in $(package "$need"); do
    case " $packages " in
      *" $name "*) ;;
      *) packages="$packages $name" ;;
    esac
  done
done

install=none
if [ -n "$packages" ] && [ "$(id -u)" -eq 0 ] && command -v apt-get >/dev/null 2>&1; then
  echo "needs: apt-get install$packages"
  export DEBIAN_FRONTEND=noninteractive
  if apt-get update -qq && apt-get install -y -qq --no-install-recommends $packages; then
    install=done
  else
    install=failed
  fi
fi

# A module that apt-get gave only to the system's Python is still missing
# from an interpreter of another installation (pyenv, a venv): as root, that
# interpreter's pip installs the same package from PyPI.
pip_done=""
for need in "$@"; do
  case $need in *:*) ;; *) continue ;; esac
  found "$need" && continue
  [ -n "$(package "$need")" ] || continue
  [ "$(id -u)" -eq 0 ] || continue
  module=${need##*:}
  module=${module%%.*}
  echo "needs: ${need%:*} -m pip install $module"
  if "${need%:*}" -m pip install -q --disable-pip-version-check "$module"; then
    pip_done="$pip_done $need"
  fi
done

# one line for each need
failed=0
for need in "$@"; do
  case $need in
    *:*) where="$(interpreter "${need%:*}")" ;;
    *) where=$(command -v "$need") ;;
  esac
  if found "$need"; then
    printf 'PASS %-30s %s\n' "$need" "$where"
    continue
  fi
  failed=1
  name=$(package "$need")
  case $need in
    *:*) what="$where cannot import ${need##*:}" ;;
    *) what="not found on PATH" ;;
  esac
  if [ "${need##*:}" = tomllib ]; then
    how="tomllib comes with Python 3.11 or later"
  elif [ -z "$name" ]; then
    how="no Debian package supplies it, so the machine must provide it"
  elif [ "$install" = done ]; then
    how="still missing after apt-get installed $name and the interpreter's pip ran"
  elif [ "$install" = failed ]; then
    how="apt-get could not install $name"
  else
    how="install Debian package $name (this check installs it when run as root)"
  fi
  printf 'FAIL %-30s %s; %s\n' "$need" "$what" "$how"
done
exit $failed
